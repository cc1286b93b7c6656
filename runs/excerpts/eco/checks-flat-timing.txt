flat timing of dce with its partitions, setup and hold (ps)

build/eco/checks/timing/dce/func-ss.txt
  setup_wns_ps                        41.22  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                         28.27  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/func-ff.txt
  setup_wns_ps                       308.73  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                          9.21  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/shift-ss.txt
  setup_wns_ps                      4629.35  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                         28.27  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/shift-ff.txt
  setup_wns_ps                      4810.99  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                          9.21  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

PASS
setup slack through the accept gates' enables, func at SS (ps, at least 0)

build/eco/checks/timing/dce/func-ss.txt
  accept_enable_u_lane0_gate_outputs          200  at least 200  pass
  accept_enable_u_lane0_registers           64
  accept_enable_u_lane0_endpoints          304  at least 1  pass
  accept_enable_u_lane0_setup_wns_ps        67.42  at least 0  pass
  accept_enable_u_lane1_gate_outputs          200  at least 200  pass
  accept_enable_u_lane1_registers           64
  accept_enable_u_lane1_endpoints          304  at least 1  pass
  accept_enable_u_lane1_setup_wns_ps        67.82  at least 0  pass
  accept_enable_u_lane2_gate_outputs          200  at least 200  pass
  accept_enable_u_lane2_registers           64
  accept_enable_u_lane2_endpoints          304  at least 1  pass
  accept_enable_u_lane2_setup_wns_ps        67.42  at least 0  pass
  accept_enable_u_lane3_gate_outputs          200  at least 200  pass
  accept_enable_u_lane3_registers           64
  accept_enable_u_lane3_endpoints          304  at least 1  pass
  accept_enable_u_lane3_setup_wns_ps        71.48  at least 0  pass
  accept_enable_lanes                     4  at least 4  pass
  accept_enable_gate_outputs            800
  accept_enable_registers               256
  accept_enable_endpoints              1216  at least 1  pass
  accept_enable_setup_wns_ps          67.42  at least 0  pass

PASS
