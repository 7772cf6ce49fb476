.. ==========================================================================
.. runs.rst: table of the runs that decided something
.. ==========================================================================

================
Archway-AQM runs
================

Every run that decided something is listed in the following table, with its
record. Slack figures are at the slow corner with 5% derates and 0.26 ns
setup uncertainty, from sign-off for routed runs (worst over both modes). Hold before a clock tree is with ideal clocks and is not
judged. A dash means the stage did not reach the figure.

===  ==================================  =========  ========  ========  =========  ========  =====  =================
Run  What                                Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
===  ==================================  =========  ========  ========  =========  ========  =====  =================
R01  synthesis, FWD_DEPTH 4, 8, 12       synthesis  ..        ..        ..         ..        ..     503,491 (depth 4)
R02  base, no setup repair, depth 8      placement  -1.030    -218.6    -0.392     0.0995    ..     535,742 cells
R03  base, setup repair, depth 4         placement  +0.053    0.0       -0.382     0.099     ..     5,911,800 core
R03  ceded, setup repair, depth 4        placement  +0.001    0.0       -0.395     ..        ..     5,552,200 core
R04  bench, coverage and mutants         RTL        ..        ..        ..         ..        ..     ..
R05  mutants after new directed tests    RTL        ..        ..        ..         ..        ..     ..
R06  base, first route, stock tree       routed     -1.203    -200.1    -1.047     0         9,635  765,820 cells
R07  base, trunk tree, R06 fixes         routed     -2.537    -141.7    -0.236     0         0      765,746 cells
R08  base, fitted RC, repair rounds      routed     +0.037    0.0       +0.111     0         0      772,497 cells
R08  ceded, same flow                    routed     -1.109    -10.87    +0.198     0         0      771,833 cells
R09  bench, survivors read               RTL        ..        ..        ..         ..        ..     ..
R10  base, capture cells, 3 rounds       routed     -0.073    -0.251    +0.035     0         ..     769,017 cells
R10  base, with setup ECO (stage 5_6)    routed     +0.058    0.0       +0.035     0         ..     769,108 cells
R10  ceded, trial, global route 0.4/0.3  routed     -0.166    -4.849    +0.032     0         ..     ..
R11  survivor 14, equivalence proof      RTL        ..        ..        ..         ..        ..     ..
R12  base, empty build folder            routed     +0.113    0.0       +0.002     0         0      787,872 cells
R12  ceded, same build                   routed     -0.591    -67.45    +0.043     0         ..     791,271 cells
R13  base, margin 0.8, stopped in 5_3    routed     +0.228    0.0       +0.051     0         ..     ..
R13  ceded, margin 0.8                   routed     +0.155    0.0       +0.045     0         0      792,130 cells
R14  base, Metal5 edge tiles blocked     routed     +0.126    0.0       +0.028     0         ..     ..
R15  base, release build, fc3d5b3        routed     +0.126    0.0       +0.004     0         0      791,058 cells
R15  ceded, same build                   routed     -0.110    -0.564    +0.044     0         0      792,245 cells
R16  ceded, stage 5_6 removes runs of 3  routed     -0.041    -0.061    +0.044     0         0      791,929 cells
R17  base, release run, db8a6e9          routed     +0.126    0.0       +0.004     0         0      791,058 cells
R17  ceded, runs of 2 removed too        routed     -0.005    -0.005    +0.044     0         0      791,871 cells
R19  ceded, stage 5_7 moves 4 buffers    routed     +0.113    0.0       +0.044     0         0      791,871 cells
R20  both, ee82394, gatesim time-out     routed     +0.113    0.0       +0.004     0         0      ..
R21  base, release 1.1, 15763d4          routed     +0.126    0.0       +0.004     0         0      791,058 cells
R21  ceded, one setup pass in 5_6        routed     +0.113    0.0       +0.044     0         0      791,871 cells
R22  base, empty build folder, 385fa33   routed     +0.126    0.0       +0.004     0         0      791,058 cells
R22  ceded, same build                   routed     +0.113    0.0       +0.044     0         0      791,871 cells
R23  base, empty build folder, 4dd4799   routed     +0.236    0.0       +0.020     0         0      791,842 cells
R23  ceded, same build                   routed     +0.133    0.0       +0.052     0         0      791,663 cells
R24  base, empty build folder, 3c20a19   routed     +0.253    0.0       +0.051     0         0      792,038 cells
R24  ceded, same build                   routed     +0.120    0.0       +0.047     0         0      791,967 cells
R25  ceded, 0f36122, stopped in 5_1      groute     ..        ..        ..         1         ..     ..
R25  base, 9cb1338 and 055a1fc           routed     +0.116    0.0       +0.046     0         0      804,804 cells
R25  ceded, same build                   routed     +0.182    0.0       +0.028     0         0      800,620 cells
R26  A26 ceded, 9ec22e4, Metal2 0.3      groute     ..        ..        ..         1         ..     ..
R26  A26 base, 9ec22e4, flow's figures   routed     +0.113    0.0       +0.037     0         ..     ..
R26  base, SRAM diodes, eae49b2          routed     +0.015    0.0       +0.003     0         0      815,243 cells
R26  ceded, same build                   routed     +0.115    0.0       +0.053     0         0      808,016 cells
===  ==================================  =========  ========  ========  =========  ========  =====  =================

Each run has a record in this folder whose name starts with its number
(R14 is in R13's record). R13 base and R14 base figures are the flow's own
extraction, not sign-off. R15's stage times are in its record. R16 and R17 reused the stages before 5_6 by their content keys (base's databases are R15's); their record is r16_r17_release.rst. R19 reused R17's stages and built stage 5_7 onward (base unchanged, R15's database); R18, a clean build stopped after 50 minutes, gave no figure; R20 judged R19's build again and timed out in gate-level simulation; R21 rebuilt stage 5_6 onward on R20's stages; their record is r19_r21_release.rst. R22 built commit 385fa33 from an empty build folder and wrote the databases of R15 and R21; probe P22 (the unchanged stage 5_1 with time stamps) and trials E22a to E22c, copies of stage 5_1 on R21's clock-tree databases that ran beside it and stopped at global route, are not in the table; their record is r22_release.rst. R23 built commit 4dd4799 (stage 5_1 as trial E22c, the shift hold target in stage 5_4) from an empty build folder in 232 minutes; probe P23 (the estimate's capacitance scaled on R22's routed databases) and trial E23a (base stages 5_1 to 5_2c with the scaled estimate, on R22's clock-tree database) ran beside it and are not in the table; their record is r23_release.rst. R24 built commit 3c20a19 (the global-route estimate's layer capacitance x1.15, the corrected fast-corner extraction) from an empty build folder in 240 minutes; its record is r24_release.rst. R25 laid out the repaired RTL of commit 0f36122: the first layout stopped at ceded's global route with one overflow, commit 9cb1338 (Metal2 adjustment 0.3) built every stage from an empty build folder, commit 055a1fc rebuilt stage 5_6 onward (buffer runs within 100 um), and make signoff ran on commits 6bbf2e1 and c375592 on that folder; trial G25 (global route alone on ceded's clock-tree database) is not in the table; its record is r25_release.rst. R26 adds antenna diodes at the SRAM pins (stages 4_2 and 5_8) and the strict antenna check: trial A26 (commit 9ec22e4, Metal2 adjustment 0.3) stopped in ceded's stage 5_1 with one overflow and ran base to the GDS, whose strict antenna check passed; trial D26 (ceded's stage 5_1 with Metal2 at 0.25) is not in the table; commit eae49b2 built both revisions from an empty build folder, signed off on commit 67cca53; its record is r26_release.rst.
From R12 on every layout stage runs at 7 threads, which the Makefile pins;
earlier runs used 7 or 8.
