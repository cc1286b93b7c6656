core_clk tree over every register and macro clock pin of all levels, SS (ps)

build/eco/checks/timing/dce/func-ss.txt
  core_clk_sinks                      20181
  core_clk_unreached_sinks                0  at most 0  pass
  core_clk_insertion_max_ps          406.16  at most 595  pass
  core_clk_insertion_min_ps          337.59
  core_clk_skew_ps                    68.57  at most 100  pass
  core_clk_latest_pin          u_regs.dropped_shadow_q[122]$_SDFFE_PP0P_/CLK
  core_clk_earliest_pin        u_x/u_banks.g_bank[5].u_bank.u_regfile/rclk

PASS
core_clk tree at FF, for reference (ps)

build/eco/checks/timing/dce/func-ff.txt
  core_clk_sinks                      20181
  core_clk_unreached_sinks                0
  core_clk_insertion_max_ps          271.70
  core_clk_insertion_min_ps          230.51
  core_clk_skew_ps                    41.20
  core_clk_latest_pin          u_regs.dropped_shadow_q[122]$_SDFFE_PP0P_/CLK
  core_clk_earliest_pin        u_x/u_banks.g_bank[3].u_bank.u_regfile/rclk

PASS
