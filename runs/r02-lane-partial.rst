Lane sign-off without the testbench
===================================

We ran the sign-off command on dce_lane from run 1 with
``--only logic,timing,layout,decks``, since the testbench did not yet pass and
the function checks would have stopped the run. Every check that ran passed
(SIGNOFF PARTIAL, 21 passed). Lines from the report::

    PASS  slack        36 of 36 items passed, 160 s
            note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed, 713 s
            note: 12838 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 768 s
            note: not a full proof: 933 of 12714 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 783 s
            note: static, with ideal supplies: VDD over its 28 pin shapes on M6; VSS over its 28 pin shapes on M6

Figures: setup +27.8 ps (func, SS), hold +9.3 ps, utilization 46.9%, 24,625
placed cells, 3,564 um2 of cells, IR drop 0.49% of the 1.0% share. The
slack of every path that touches an SRAM is an estimate, since the kit has a
typical view only. The power figure (16.1 mW, of which 13.6 mW is the macros'
analysis figure) is from a workload run that stopped early and is not used.

Not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels,
goals, faults and record.
