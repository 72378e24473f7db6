# ============================================================================
# decision_mutants.py: hand-made mutants of the release 1.3 command pipeline
# ============================================================================
import os, shutil, subprocess, sys
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRC = os.path.abspath(sys.argv[1])
OUT = os.path.abspath(sys.argv[2])
C = 'rtl/mdaq_cmd_in.sv'
R = 'rtl/mdaq_range_check.sv'
M = {
 'M01_room_dq_le': (C, "(dq_after < 4'(DQ));", "(dq_after <= 4'(DQ));"),
 'M02_ahead_no_ready': (C, "assign ahead = {2'd0, m_valid} + {2'd0, ready_q};", "assign ahead = {2'd0, m_valid};"),
 'M03_table_no_c2': (C, "assign ahead_table = ahead + {2'd0, table_ins} + {2'd0, c1_valid & c1_legal};",
                     "assign ahead_table = ahead + {2'd0, table_ins};"),
 'M04_table_no_ins': (C, "assign ahead_table = ahead + {2'd0, table_ins} + {2'd0, c1_valid & c1_legal};",
                      "assign ahead_table = ahead + {2'd0, c1_valid & c1_legal};"),
 'M05_ready_no_table': (C, "ready_q <= cfg_cmd_enable & room_dq & room_table;", "ready_q <= cfg_cmd_enable & room_dq;"),
 'M06_ready_no_enable': (C, "ready_q <= cfg_cmd_enable & room_dq & room_table;", "ready_q <= room_dq & room_table;"),
 'M07_pop_ignores_held': (R, "assign q_pop = q_valid[q_rp] & ~head_held & dq_room;", "assign q_pop = q_valid[q_rp] & dq_room;"),
 'M08_pop_ignores_room': (R, "assign q_pop = q_valid[q_rp] & ~head_held & dq_room;", "assign q_pop = q_valid[q_rp] & ~head_held;"),
 'M09_pop_credit_off': (C, "assign room_dq = dq_pop ? ", "assign room_dq = 1'b0 ? "),
 'M10_used_no_d': (R, "assign dq_used = q_cnt + {2'd0, d_valid} + {2'd0, c2_load};", "assign dq_used = q_cnt + {2'd0, c2_load};"),
 'M11_mask_kept': (R, "q_mask[i] <= q_mask[i] & live;", "q_mask[i] <= q_mask[i];"),
 'M12_release_on_write': (R, "q_held[i] <= |d_live;", "q_held[i] <= 1'b0;"),
 'M13_ready_no_room_dq': (C, "ready_q <= cfg_cmd_enable & room_dq & room_table;", "ready_q <= cfg_cmd_enable & room_table;"),
 'M14_room_index_low': (C, "assign room_table = table_room[ahead_table];", "assign room_table = table_room[ahead_table - 3'd1];"),
 'M15_c1_waits': (C, "assign c1_load = m_valid;", "assign c1_load = m_valid & ~c1_valid;"),
}
RUNS = ('+test=workload;+test=idle;+test=partial;+test=vload256;+test=hazard;+test=random +seed=1;+test=random +seed=2;'
        '+test=reset_core;+test=reset_fab;+test=reset_both;+test=ahb;+test=credit;+test=backpressure')
bad = 0
for name in sys.argv[3:] or sorted(M):
    f, old, new = M[name]
    d = OUT + '/' + name
    shutil.rmtree(d, ignore_errors=True)
    shutil.copytree(SRC, d + '/src')
    p = d + '/src/' + f
    s = open(p).read()
    assert s.count(old) == 1, name
    open(p, 'w').write(s.replace(old, new))
    env = dict(os.environ, DECISION_RUNS=RUNS)
    r = subprocess.run(['bash', 'tests/decision/run_decision.sh', 'designs/mdaq_top_eco2.json', d + '/src',
                        'tests/decision/mdaq_decision_bind_top.sv', d + '/watch'], cwd=ROOT, env=env,
                       capture_output=True, text=True)
    open(d + '/out.txt', 'w').write(r.stdout + r.stderr)
    fails = [l for l in r.stdout.splitlines() if l.startswith('FAIL')]
    if 'PASS build of' not in r.stdout:
        print('MUTANT %s not built (%s)' % (name, d + '/out.txt'), flush=True)
        bad += 1
        continue
    runs = [x[9:].split(':')[0] for x in fails if x.startswith('FAIL run ') and '=idle:' not in x]
    print('MUTANT %s %s: %d runs failed: %s' % (name, 'caught' if runs else 'survived', len(runs),
                                                 ', '.join(runs)), flush=True)
    bad += 0 if runs else 1
    shutil.rmtree(d + '/watch/obj', ignore_errors=True)
print('%d mutants, %d survived or not built' % (len(sys.argv[3:] or M), bad))
sys.exit(1 if bad else 0)
