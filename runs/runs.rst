=================
Capoeira-CR runs
=================

Table 1 lists every run that decided something, with the stage it reached and
its figures at the slow corner. Each run has a record beside this file.

.. table:: Table 1. Runs

   ===== ============ ============== ======== ========== ======== ========= ===== ==============================
   Run   Commit       Stage reached  WNS (ns) TNS (ns)   Hold     Overflow  DRC   Area
   ===== ============ ============== ======== ========== ======== ========= ===== ==============================
   r01   db6c8ac (1)  synthesis      -0.54    -35        not run  n/a       n/a   79,608 cells, 483,127 um2
   r02   db6c8ac      repair         +0.11    0          not run  n/a       n/a   79,528 cells, 482,369 um2 (2)
   r03   db6c8ac      global route   -3.02    -215       not run  1,815     n/a   as r02
   r04   290b5a8 (3)  GDS, sign-off  -3.58    -34.5      -0.248   3,184     1,721 84,836 cells, 590,550 um2
   r05   df8cd4d (4)  placement      n/a      n/a        n/a      n/a       n/a   did not legalize
   r06   df8cd4d (4)  placement      n/a      n/a        n/a      n/a       n/a   stopped, densities worse
   r07   ccf2887 (5)  global route   -13.10   -361.9     not run  1,596     n/a   80,022 cells (6)
   r08   210f8e3      GDS, sign-off  -0.383   -0.40      +0.050   0         206   88,168 cells, 570,929 um2
   r09   7e33690 (7)  GDS, sign-off  -0.077   -0.12      -0.097   0         206   88,168 cells, 570,929 um2
   r10   1f63fee (8)  GDS, sign-off  -3.934   -20.24     +0.065   0         175   89,267 cells, 577,426 um2
   r11   0222950      GDS, sign-off  +0.098   0          +0.064   0         83    89,158 cells, 574,147 um2 (9)
   r12   50307e4 (10) global route   -19.17   -295.2     not run  3,114     n/a   82,903 cells, 555,862 um2 (11)
   r13   61c0687 (12) GDS, sign-off  -0.919   -2.955     +0.053   0         10    90,030 cells, 577,257 um2 (13)
   r14   27ce375 (14) flight ECO,    -1.089   -1.116     +0.037   n/a       14    r11 base plus 1,295 changes
                      sign-off
   r15   ba3b00b (15) second post-   -0.359   -0.438     n/a      n/a       10    r13, 113 changes, 101 diodes
                      route pass,
                      partial
                      sign-off
   r16   e3f2d5c (16) GDS, sign-off  -0.585   -0.585     +0.053   n/a       10    90,184 cells, 578,905 um2 (17)
   r17   d0b51a2 (18) flight ECO,    n/a      n/a        n/a      n/a       79    r15 base, 558 and 89 changes
                      two passes,                                                 before legalization
                      stopped
   r18   dd39290 (19) GDS, sign-off  +0.260   0          +0.052   n/a       0     90,212 cells, 579,168 um2 (20)
   r19   dd39290 (21) flight ECO,    n/a      n/a        n/a      n/a       52    r18 base, 481 and 131 changes
                      two passes,                                                 before legalization
                      stopped
   r20   4d3aab8 (22) flight ECO,    +0.284   0          +0.027   n/a       15    r18 base, 857 changed
                      sign-off                                                    instances
   r21   1cf578f (23) first post-    -0.350   n/a        n/a      n/a       585   r16 route, 483 changes,
                      route pass                                                  944 diodes
   r22   ff5de96 (24) flight ECO,    +0.279   0          +0.028   n/a       0     r18 base, 904 changed
                      three passes,                                               instances
                      sign-off
   r23   ff5de96 (25) GDS, sign-off  +0.320   0          +0.064   n/a       2     90,080 cells, 578,517 um2
   r24   ff21384 (26) GDS, sign-off  +0.322   0          +0.064   n/a       0     90,080 cells, 578,519 um2
   r25   e50dd0e (27) GDS, sign-off  +0.227   0          +0.062   0         1     90,405 cells, 574,001 um2 (28)
   r26   b9214ed (29) GDS, sign-off  +0.202   0          +0.066   0         0     90,710 cells, 574,831 um2 (28)
   r27   44cfa46 (30) GDS, sign-off  +0.202   0          +0.066   0         0     90,706 cells, 574,821 um2 (28)
   r28   965b33e (31) GDS, sign-off  +0.202   0          +0.066   0         0     90,706 cells, 574,821 um2 (28)
   r29   d262feb (32) flight ECO,    +0.270   0          +0.049   n/a       0     r28 base, 2,169 changed
                      sign-off
   r30   b58a824 (33) flight ECO,    +0.188   0          +0.046   n/a       0     r28 base, 2,104 changed
                      sign-off
   r31   ac6ee32 (34) first post-    +0.239   n/a        n/a      0         571   as r26 through the
                      route pass,                                                 detailed route
                      clean
                      checkout
   ===== ============ ============== ======== ========== ======== ========= ===== ==============================

(1) The working tree before this commit, while the units were being
integrated. (2) Synthesized cells; 74% of the
core is covered after repair. (3) Placement of r02, later stages of this
commit; WNS and TNS from the sign-off at ss with extracted parasitics, hold at
ff, DRC as the router's markers. (4) With a change that was not kept. (5)
Floorplan of commit 96555a0. (6) Synthesized from an RTL change that was not
kept. (7) Placement of r08, later stages of this commit. (8) Started at commit
c9c3026 and resumed after fixes of the post-route stage. (9) DRC is the
router's marker count after the post-route stage. (10) RTL of commit
cc10aed, stopped at global route on its overflow; WNS and TNS before the
stage's repair. (11) After the tree stage, without taps. (12) Detailed route, post-route and final stages at commits 0791345,
c36b9c4, c0433a5, 45cf1d8 and 8d1d38b. At global route the run stood at -0.08 ns and -0.10 ns.
(13) WNS, TNS and hold from the
sign-off command, DRC as the sign-off's routing faults (10); the router's
own count after the post-route stage was 924, 615 of them NS-metal markers
that the final stage patches. (14) The flight ECO of commit 27ce375 on the
final database of r11, signed off with the configuration of commit 0222950;
hold at ff with 60 ps of uncertainty, DRC as the sign-off's routing faults.
(15) A trial recorded in the r13 record: the post-route stage run again on
r13's post-route database, the final stage of commit 07ca96f, and the
sign-off's slack, electrical, clocks, antenna and routing checks only.
(16) From the detailed route of r13: the first post-route pass with the
files of commit f835068, the second pass, the final stage and the sign-off
with those of commit e3f2d5c (make signoff-base). (17) WNS, TNS and
hold from the sign-off command, DRC as its routing faults; the router's own
count after the second pass was 560, 510 of them NS-metal markers that the
final stage patches. (18) Five trials of the flight ECO at commits 718fffb
to d0b51a2 on the final database of trial r15; the last completed its
first pass (DRC as that pass's router markers) and was stopped in the second
pass's route; see the r17 record. (19) From the second pass of r16: the
third pass, the final stage and the sign-off with the files of commit
dd39290 (make signoff-base), not from a clean checkout; SIGNOFF PASS. (20) WNS, TNS and hold from the sign-off
command, DRC as its routing faults; the router's own count after the third
pass was 224, 204 of them NS-metal markers and 20 on the tie nets, which the
final stage patches and relays. (21) The flight ECO on the final database of
r18 with its sign-off parasitics (make eco), stopped in the second pass's
route; DRC as the first pass's router markers; see the r19 record. (22) The flight ECO on
the final database of r18 with its sign-off parasitics (make eco), signed
off with the configuration of commit 9d205c1; WNS, TNS and hold (at ff,
with 60 ps of uncertainty) from the sign-off command, DRC as its routing
faults; SIGNOFF FAIL on routing, antenna, DRC and slew.
(23) A trial of the first post-route pass with its change, in a build
folder of its own at 7 threads; WNS at ss on the next extraction with the
kit's max rules, DRC as the router's markers; see the r21 record.
(24) A trial of the three-pass flight ECO on a copy of the r18 final
database and its sign-off parasitics, in a build folder of its own at 7
threads, signed off with the configuration of the same commit; WNS, TNS and
hold (at ff, with 60 ps of uncertainty) from the sign-off command, DRC as
its routing faults; SIGNOFF FAIL on 4 pins over 0.9 ns and on three stale
pending rows. (25) From the detailed route of r16: the three post-route
passes with the late wire removal, the final stage and the sign-off (make
signoff in the kept build folder); WNS, TNS and hold from the sign-off
command, DRC as its routing faults; SIGNOFF FAIL on 3 clock pins over
150 ps at tt and 2 met4 spacing faults at a tie net. (26) From the second
pass of r23: the third pass with the clock-leaf check, the final stage with
the tie-net relay of patch rectangles and the sign-off (make signoff in the
kept build folder); WNS, TNS and hold from the sign-off command, DRC as its
routing faults; every check passed, and the first run failed only on the
two stale pending rows of r23, and the second, with them removed, gave
SIGNOFF PASS. (27) The RTL of commit d55211e with the flow of
commit e50dd0e (make final from an empty build folder) and the base
sign-off; WNS, TNS and hold from the sign-off command, DRC as its routing
faults; no overflow at global route; SIGNOFF FAIL on 3 slew pins, 2 SRAM
output loads and 1 met4 spacing fault. (28) 80,306 synthesized cells. (29) The files of commit ac00b7d from the floorplan
stage to the first post-route pass, of commit 4cdb30c in the second pass
and of commit b9214ed in the third pass and the final stage (make final in
the kept build folder of r25), and the base sign-off; WNS, TNS and hold from
the sign-off command, DRC as its routing faults; SIGNOFF FAIL only on the
two pending rows of r25 that no longer matched a fault. (30) The third
pass and the final stage of commit 44cfa46 on the second pass of r26, and
the base sign-off; WNS, TNS and hold from the sign-off command, DRC as its
routing faults; SIGNOFF PASS; its flight ECO stopped in its first pass
(segmentation fault in the antenna repair). (31) The final stage of commit
965b33e on the third pass of r27, and the base sign-off; WNS, TNS and hold
from the sign-off command, DRC as its routing faults; SIGNOFF PASS.
(32) The eco stage of commit 95d009e on the r28 base, whose third pass
stopped at the placement check and ran again by hand with the files of
commit d262feb, and the flight sign-off; WNS, TNS and hold (at ff, with
60 ps of uncertainty) from the sign-off command, DRC as its routing faults;
SIGNOFF PASS; the own change count failed on 9 moves beyond the local
move. (33) The eco stage of commit b58a824 on the r28 base (make eco in the
kept build folder), and the flight sign-off; WNS, TNS and hold (at ff, with
60 ps of uncertainty) from the sign-off command, DRC as its routing faults;
SIGNOFF PASS, and every own check passed. (34) make signoff from a clean
checkout, ended in the second post-route pass; WNS after the first pass on
the flow's extraction, DRC as the router's markers after that pass.

WNS and TNS of r01 are unplaced (no wires), of r02 with placement parasitics and
ideal clocks, of r03, r07 and r12 with global-route parasitics, and of r04, r08 to r14,
r16, r18, r20 and r22 to r30 from the sign-off command on the routed and
extracted database, and of r21 from the kit's max rules.
