#!/usr/bin/env bash
# Fails when one of the tools that the project calls is missing from PATH:
# the four of tools/README.rst, the sign-off command and the open tools.
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
