flat timing of dce with its partitions, setup and hold (ps)

build/eco/checks/timing/dce/func-ss.txt
  setup_wns_ps                        18.45  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                         29.75  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/func-ff.txt
  setup_wns_ps                       315.11  at least 0  pass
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
  setup_wns_ps                      4617.87  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                         29.75  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/shift-ff.txt
  setup_wns_ps                      4812.99  at least 0  pass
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
