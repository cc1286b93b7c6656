Runs
====

Each row is one run of the layout flow or of sign-off that decided something.
Setup slack is at SS and hold slack at FF, both on extracted parasitics unless
the stage says otherwise. Area is the cell area without macros, and DRC is the
router's violation count (sign-off's deck where the stage says sign-off).
The rows of the stage xtalk give the stage's end under coupling by timing
windows, in the level's own view ("own"), with hold over SS and FF.
Each run has its record beside this file.

===== ============= ========= ============ ========= ======= ========= ===== ============= ============================================
run   level         stage     setup (ps)   TNS (ps)  hold    overflow  DRC   area (um2)    record
===== ============= ========= ============ ========= ======= ========= ===== ============= ============================================
1     dce_lane      place     +7.7         0                 0                             `first layout <r01-first-layout.rst>`_
1     dce_lane      final     +23.4        0         +9.4    0         0     3,564
1     dce_x         place     +42.4        0                 0
1     dce_x         final     +11.9        0         +10.8   0         0
1     dce           place     +125.0       0                 0
1     dce           final     +61.6        0         +6.8    0         0
2     dce_lane      sign-off  +27.8        0         +9.3              0     3,564         `lane without the bench <r02-lane-partial.rst>`_
3     dce_lane      sign-off  +38.7        0         +9.4              0     3,547         `first whole sign-off <r03-first-signoff.rst>`_
3     dce_x         sign-off  +33.0        0         +5.1              0     1,672
3     dce           sign-off  +71.4        0         +12.7             0     1,897
4     dce           sign-off  +77.7        0         +7.7              0     1,965         `top grid at half pitch <r04-top-grid.rst>`_
5     dce_lane      sign-off  +38.7        0         +9.4              0     3,547         `lane with the trim case <r05-trim-case.rst>`_
6     dce_x         sign-off  +33.0        0         +5.1              0     1,672         `twelve bench runs <r06-twelve-runs.rst>`_
6     dce_lane      sign-off  +38.7        0         +9.4              0     3,547
6     dce           sign-off  +77.7        0         +7.7              0     1,965
7     dce           final     +122.3       0         +4.8    0         0                   `top hold repair <r07-top-hold.rst>`_
8     dce_lane      sign-off  +38.7        0         +9.4              0     3,547         `clean sign-off <r08-clean-signoff.rst>`_
8     dce_x         sign-off  +33.0        0         +5.1              0     1,672
8     dce           sign-off  +129.7       0         +4.9              0     1,270
9     dce_lane_eco  sign-off  +10.2        0         +8.9              0     3,619         `ECO revision <r09-eco-revision.rst>`_
9     dce_x_eco     sign-off  +33.8        0         +5.1              0     1,674
9     dce_eco       sign-off  +129.7       0         +4.9              0     1,270
10    dce_lane      sign-off  +38.7        0         +9.4              0     3,547         `both revisions, one make <r10-both-revisions.rst>`_
10    dce_x         sign-off  +33.0        0         +5.1              0     1,672
10    dce           sign-off  +129.7       0         +4.9              0     1,270
10    dce_lane_eco  sign-off  +10.1        0         +8.7              0     3,614
10    dce_x_eco     sign-off  +33.8        0         +5.1              0     1,674
10    dce_eco       sign-off  +129.7       0         +4.9              0     1,270
11    dce_lane      sign-off  +38.7        0         +9.4              0     3,547         `register proof, crosstalk estimate <r11-register-proof.rst>`_
11    dce_x         sign-off  +33.0        0         +5.1              0     1,672
11    dce           sign-off  +129.7       0         +4.9              0     1,270
11    dce_lane_eco  sign-off  +10.1        0         +8.7              0     3,614
11    dce_x_eco     sign-off  +33.8        0         +5.1              0     1,674
11    dce_eco       sign-off  +129.7       0         +4.9              0     1,270
12    dce_lane      xtalk     -6.7 (own)   -11.1     +10.1   0         0                   `crosstalk repair, release 1.1 <r12-crosstalk-repair.rst>`_
12    dce           xtalk     +3.4 (own)   0         +10.1   0         0
12    dce_lane      sign-off  +34.8        0         +11.3             0     3,551
12    dce_x         sign-off  +33.0        0         +5.1              0     1,672
12    dce           sign-off  +139.0       0         +13.0             0     1,280
12    dce_lane_eco  sign-off  +18.6        0         +11.3             0     3,620
12    dce_x_eco     sign-off  +33.8        0         +5.1              0     1,674
12    dce_eco       sign-off  +139.0       0         +13.0             0     1,280
13    dce_lane      final     +20.1 (flow) 0         +10.7   0         0                   `lane revision 2, ECO 1 on it <r13-lane-revision-2.rst>`_
13    dce_lane      sign-off  +33.9        0         +10.7             0     3,618
13    dce_x         sign-off  +33.0        0         +5.1              0     1,672
13    dce           sign-off  +127.6       0         +12.7             0     1,241
13    dce_lane_eco  sign-off  +33.3        0         +10.7             0     3,625
13    dce_x_eco     sign-off  +33.8        0         +5.1              0     1,674
13    dce_eco       sign-off  +127.6       0         +12.7             0     1,241         (FAIL: mutants 24 of 30)
14    dce_lane      sign-off  +33.9        0         +10.7             0     3,618         `release 2.0 <r14-release-2-0.rst>`_
14    dce_x         sign-off  +33.0        0         +5.1              0     1,672
14    dce           sign-off  +127.6       0         +12.7             0     1,241
14    dce_lane_eco  sign-off  +33.3        0         +10.7             0     3,625
14    dce_x_eco     sign-off  +33.8        0         +5.1              0     1,674
14    dce_eco       sign-off  +127.6       0         +12.7             0     1,241
15    dce_lane      xtalk     +1.5 (own)   0         +10.1             0                   `power recovery, release 2.1 <r15-power-recovery.rst>`_
15    dce_lane      sign-off  +35.5        0         +9.1              0     3,665         (OPEN: mutants 24 of 30)
15    dce_x         sign-off  +30.3        0         +10.6             0     1,688
15    dce           sign-off  +97.3        0         +9.2              0     1,348         (FAIL: crossings)
15    dce_lane_eco  sign-off  +35.4        0         +9.1              0     3,671         (FAIL: equiv, position 14)
15    dce_x_eco     sign-off  +30.2        0         +10.6             0     1,690         (by hand after the make; FAIL: record only)
16    dce_lane      sign-off  +36.8        0         +11.2             0     3,645         `release 2.1 <r16-release-2-1.rst>`_ (OPEN: mutants 24 of 30)
16    dce_x         sign-off  +30.3        0         +10.6             0     1,688
16    dce           sign-off  +43.3        0         +13.5             0     1,304         (OPEN: mutants 25 of 30, levels)
16    dce_lane_eco  sign-off  +36.7        0         +11.2             0     3,650         (OPEN: mutants 24 of 30)
16    dce_x_eco     sign-off  +30.2        0         +10.6             0     1,690
16    dce_eco       sign-off  +43.3        0         +13.5             0     1,304         (OPEN: mutants 25 of 30, levels)
17    dce_lane_eco  sign-off  +36.7        0         +11.2             0     3,651         `ECO decodes from new cells, release 2.1 <r17-eco-decodes.rst>`_ (OPEN: mutants 24 of 30; base levels as run 16)
17    dce_x_eco     sign-off  +30.2        0         +10.6             0     1,691
17    dce_eco       sign-off  +43.3        0         +13.5             0     1,304         (OPEN: mutants 25 of 30, levels)
===== ============= ========= ============ ========= ======= ========= ===== ============= ============================================

After run 17, with no layout run: the documents of resets, ring and register
timing were brought to the RTL (commits eb62904 and 6b858b9, documents
only), and sign-off's mutant check alone (``signoff run --only mutants``,
sign-off 1.6d) was run again at commit eb62904 on dce and dce_eco, since
their pending rows are tool: items. Both drew 25 of 30 caught (bar 26), with
the same survivors and the same mutant set aside as in runs 16 and 17
(``runs/excerpts/mutants-eb62904``). Release 2.1's figures stand as run 17
gave them.

Commit 71796d8, with no layout run and no RTL change, adds the ring frames
bench (``make check-ring-frames``), which CI runs and ``make checks``
includes. At that commit it passes on the RTL in 1 s (198 responses, 656
frames forwarded, 344 frames cut short, 7401 ring cycles checked) and on
seeds 2 to 7 run by hand. On a doctored copy of the ring node whose
waiting response may leave while a lone byte is still in the node
(``scripts/negative_checks.py``, case ``ring_lone_byte``) it fails with 12
responses that left with a byte in their window: 3 in the sweep of a lone
byte, 4 in the sweep of two lone bytes and 5 in the random phase
(``runs/excerpts/ring-frames-71796d8``).
