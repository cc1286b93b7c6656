flat timing of dce with its partitions, setup and hold (ps)

build/eco/checks/timing/dce/func-ss.txt
  setup_wns_ps                        10.01  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                         20.22  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/func-ff.txt
  setup_wns_ps                       310.92  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                          4.87  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/shift-ss.txt
  setup_wns_ps                      4666.78  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                         20.22  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

build/eco/checks/timing/dce/shift-ff.txt
  setup_wns_ps                      4827.34  at least 0  pass
  setup_tns_ps                         0.00
  hold_wns_ps                          4.87  at least 0  pass
  hold_tns_ps                          0.00
  unannotated_nets                        0  at most 0  pass
  partial_nets                            0  at most 0  pass
  unclocked_pins                          0  at most 0  pass
  unconstrained_endpoints                 0  at most 0  pass
  core_clk_unreached_sinks                0  at most 0  pass
  ring_clk_unreached_sinks                0  at most 0  pass

PASS
