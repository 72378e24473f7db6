#!/bin/bash
# Run-time copies of the ASAP7 kit files for both flows (see prepare_kit.py):
#   bash flow/common/make_kit.sh [OUT_DIR]     (default build/kit)
# Fails when a kit file is missing or the macro view keeps power data.
set -euo pipefail
out=${1:-build/kit}
python3 flow/common/prepare_kit.py --self-test
python3 flow/common/prepare_kit.py --out "$out"
