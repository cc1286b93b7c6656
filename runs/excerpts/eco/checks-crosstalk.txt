crosstalk bound, top signal coupling x2 at SS: setup (ps)

build/eco/checks/crosstalk/dce/func-ss.txt
  setup_wns_ps                        18.45  at least 0  pass
  setup_tns_ps                         0.00
  unannotated_nets                        0  at most 0  pass

PASS

crosstalk bound, top signal coupling x0 at FF: hold (ps)

build/eco/checks/crosstalk/dce/func-ff.txt
  hold_wns_ps                          4.33  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass

PASS

crosstalk estimate by timing windows, every net: setup at SS (ps)

build/eco/checks/crosstalk/windows/dce/func-ss.txt
  setup_wns_ps                       -48.45  at least 0  FAIL
  setup_tns_ps                     -2596.03
  unannotated_nets                        0  at most 0  pass

FAIL

crosstalk estimate by timing windows, every net: hold at SS and FF (ps)

build/eco/checks/crosstalk/windows/dce/func-ss.txt
  hold_wns_ps                         21.67  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass

build/eco/checks/crosstalk/windows/dce/func-ff.txt
  hold_wns_ps                          0.19  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass

PASS

