First whole sign-off of every level
===================================

We ran the sign-off command on each level in turn, the partitions first, each
with ``--record``, on the layouts of the second flow round (commit e1857fa and
the flow changes after it). The testbench had its nine runs.

Results
-------

========= ======== ============ ============ ========= ========= ============
level     verdict  setup (SS)   hold (FF)    IR drop   mutants   coverage
========= ======== ============ ============ ========= ========= ============
dce_lane  FAIL     +38.7 ps     +9.4 ps      0.50%     25 of 30  100% / 100%
dce_x     PASS     +33.0 ps     +5.1 ps      0.47%     29 of 30  100% / 100%
dce       FAIL     +71.4 ps     +12.7 ps     2.74%
========= ======== ============ ============ ========= ========= ============

dce_x is signed off. Lines from the lane's report::

    FAIL  mutants      1 of 2 items passed, 1044 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

and from the top's::

    FAIL  ir           0 of 2 items passed, 791 s
            fail drop/VDD: 2.7411 % (at most 2), 19.2 mV at u_x (55.08, 78.117)
            fail drop/VSS: 2.4431 % (at most 2), 17.1 mV at u_x (55.08, 77.733)
    FAIL  gatesim      0 of 20 items passed, 427 s
            fail synth/test=workload: fails from seed1: %Error: dce_lane_status.sv:141: Assertion failed in dce_tb.dut.u_u_lane2.u_status.no_access_during_rows

Diagnosis and fixes
-------------------

* Lane mutants. Four of the five survivors of the general draw sit in the
  Cmax table (a trim compare stuck at 1, constant bits inverted) and one in a
  phase 1 difference bit. The bench's status maps use only a handful of trims,
  and commands rarely pass Cmax, so the table is barely observed. The cure is
  a case with every trim at every position and commands above Cmax, which the
  on-time then shows. The other survivor, the reset term of the status RAM
  wrapper's enable gate, only acts before the reset reaches the lane.
* Top gate-level runs. From a random start a lane's port reset register held
  a 0 for one edge, which armed the lane's checks before the real reset
  arrived, and the status check then saw power-up state. The checks now arm
  only after 16 cycles of reset (commit aafdb24).
* Top IR. The partitions take their supply where the top's M7 straps cross
  their M6 straps, every 10.8 um, and X draws 36.8 mW. M7 and M8 now run at
  half that pitch (run 4).
* The top's bench, coverage and mutants failures came from a run that was
  listed in the design file while its testbench change was not in place; that
  run was taken out.
