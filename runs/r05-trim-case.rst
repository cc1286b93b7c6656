Lane sign-off with the trim case
================================

Run 3 left five survivors in the lane's general draw of mutants, three of
them in the Cmax table. We added a bench run, ``test=trims``, in which row b
takes trim b - 32 on weak beamlets with a small fraction, so that residuals
saturate, neighbours spill, and the model shows commands above Cmax for 736 of
the 1024 pairs of local position and trim. The lane's whole sign-off was then
run again.

Lines from the report::

    PASS  gatesim      20 of 20 items passed, 974 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    SIGNOFF OPEN dce_lane (not signed off): 26 passed; open: mutants

The survivors are the same five. Run by hand with the mutation switched on,
``test=trims`` still passes on mutant 5 (a trim compare of position 0's table
stuck at 1), although the model gives that position commands up to 374 at
trims -32 to -3, where the table should give 255 and the mutant a lower
limit. The cause was not found in this session, so the row stays open in
``signoff/pending``. Every other check of the lane passes on this run.

The run does observe the table. A hand-made fault in a scratch copy, which
gives every trim below 17 the limit of trim 17, fails ``test=trims`` alone
(``blank row mismatch ... position 0: got 251, expected 255``) while the
other nine runs pass. The drawn survivors are single compares of the table as
synthesis reads it, and which trims they change was not worked out.
