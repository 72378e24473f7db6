# Tests of scripts/vt_share.py on tests/cases/vt.
V=tests/cases/vt
check vt_share.hierarchy_met 0 '^slvt_share = 27\.27 % \(3 of 11 cells\)' -- python3 scripts/vt_share.py $V/mixed.v
check vt_share.counts 0 'RVT: 1 cells' -- python3 scripts/vt_share.py $V/mixed.v
check vt_share.physical_left_out 0 'left out \(fill, tap, decap\): 2' -- python3 scripts/vt_share.py $V/mixed.v
check vt_share.not_met 1 '^slvt_share = 30\.00 % \(3 of 10 cells\)' -- python3 scripts/vt_share.py $V/slvt_heavy.v
check vt_share.def 0 '^slvt_share = 20\.00 % \(1 of 5 cells\)' -- python3 scripts/vt_share.py $V/placed.def
check vt_share.unknown_cell 2 'CANNOT MEASURE: cells without an ASAP7 Vt suffix: MYSTERY_CELL' -- python3 scripts/vt_share.py $V/unknown.v
check vt_share.only_macros 2 'CANNOT MEASURE: no standard cell' -- python3 scripts/vt_share.py $V/unknown.v --macro 'MYSTERY*'
check vt_share.missing 2 'CANNOT MEASURE: missing file' -- python3 scripts/vt_share.py $V/nothere.v
