core_clk tree over every register and macro clock pin of all levels, SS (ps)

build/eco/checks/timing/dce/func-ss.txt
  core_clk_sinks                      20266
  core_clk_unreached_sinks                0  at most 0  pass
  core_clk_insertion_max_ps          421.43  at most 595  pass
  core_clk_insertion_min_ps          361.28
  core_clk_skew_ps                    60.15  at most 100  pass
  core_clk_latest_pin          u_lane3/u_residual.g_half[1].u_regfile.u_regfile/rclk
  core_clk_earliest_pin        u_x/u_banks.g_bank[5].u_bank.u_regfile/rclk

PASS
core_clk tree at FF, for reference (ps)

build/eco/checks/timing/dce/func-ff.txt
  core_clk_sinks                      20266
  core_clk_unreached_sinks                0
  core_clk_insertion_max_ps          282.96
  core_clk_insertion_min_ps          239.04
  core_clk_skew_ps                    43.92
  core_clk_latest_pin          u_lane3/u_residual.g_half[1].u_regfile.u_regfile/rclk
  core_clk_earliest_pin        u_x/u_banks.g_bank[3].u_bank.u_regfile/rclk

PASS
