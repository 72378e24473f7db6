================================================
First synthesis and the LANES decision (5d23d0e)
================================================

Runs
   ``make lane-synth`` on the lane RTL of 584d7ad (commit 9cc4ff5) and
   ``make top-synth`` on the RTL of fd39534 (commit 91de3c2 gave 22,732 on
   the RTL before fd39534), 2026-12-24.
Report lines (commit messages; the build files were written over)
   Lane 20,761 cells, of which 6 macros: 20,755 standard cells. Top 22,739
   logic cells (22,746 with buffers and ties).
Decided
   188,779 cells at 8 lanes, nearest to 262,000: ``LANES`` stays 8; the
   planned size is corrected in the specification (section 13.1). At the
   signed netlists (RTL of 7cfebcd): 20,862 and 26,213.
