crosstalk bound, top signal coupling x2 at SS: setup (ps)

build/eco/checks/crosstalk/dce/func-ss.txt
  setup_wns_ps                        41.22  at least 0  pass
  setup_tns_ps                         0.00
  unannotated_nets                        0  at most 0  pass

PASS
crosstalk bound, top signal coupling x0 at FF: hold (ps)

build/eco/checks/crosstalk/dce/func-ff.txt
  hold_wns_ps                          9.21  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass

PASS
crosstalk estimate by timing windows, every net: setup at SS (ps)

build/eco/checks/crosstalk/windows/dce/func-ss.txt
  setup_wns_ps                         2.92  at least 0  pass
  setup_tns_ps                         0.00
  unannotated_nets                        0  at most 0  pass

PASS
crosstalk estimate by timing windows, every net: hold at SS and FF (ps)

build/eco/checks/crosstalk/windows/dce/func-ss.txt
  hold_wns_ps                         20.58  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass

build/eco/checks/crosstalk/windows/dce/func-ff.txt
  hold_wns_ps                          2.58  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass

PASS
crosstalk estimate by timing windows: setup slack through the accept gates' enables at SS (ps, at least 0)

build/eco/checks/crosstalk/windows/dce/func-ss.txt
  accept_enable_u_lane0_gate_outputs          200  at least 200  pass
  accept_enable_u_lane0_registers           64
  accept_enable_u_lane0_endpoints          304  at least 1  pass
  accept_enable_u_lane0_setup_wns_ps        17.58  at least 0  pass
  accept_enable_u_lane1_gate_outputs          200  at least 200  pass
  accept_enable_u_lane1_registers           64
  accept_enable_u_lane1_endpoints          304  at least 1  pass
  accept_enable_u_lane1_setup_wns_ps        16.02  at least 0  pass
  accept_enable_u_lane2_gate_outputs          200  at least 200  pass
  accept_enable_u_lane2_registers           64
  accept_enable_u_lane2_endpoints          304  at least 1  pass
  accept_enable_u_lane2_setup_wns_ps        15.78  at least 0  pass
  accept_enable_u_lane3_gate_outputs          200  at least 200  pass
  accept_enable_u_lane3_registers           64
  accept_enable_u_lane3_endpoints          304  at least 1  pass
  accept_enable_u_lane3_setup_wns_ps        14.33  at least 0  pass
  accept_enable_lanes                     4  at least 4  pass
  accept_enable_gate_outputs            800
  accept_enable_registers               256
  accept_enable_endpoints              1216  at least 1  pass
  accept_enable_setup_wns_ps          14.33  at least 0  pass

PASS
