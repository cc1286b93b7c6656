{
  "top": "dce_x",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/check_arm.sv",
    "rtl/ram_regfile.sv",
    "rtl/dce_x_input.sv",
    "rtl/dce_x_write_rotator.sv",
    "rtl/dce_x_sequencer.sv",
    "rtl/dce_x_banks.sv",
    "rtl/dce_x_read_rotator.sv",
    "rtl/dce_x_staging.sv",
    "rtl/dce_x_splitter.sv",
    "rtl/dce_x.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dce_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/ram_status.sv",
      "rtl/dce_lane_limit.sv",
      "rtl/dce_lane_delivery.sv",
      "rtl/dce_lane_status.sv",
      "rtl/dce_lane_residual.sv",
      "rtl/dce_lane_phase1.sv",
      "rtl/dce_lane_accept_gate.sv",
      "rtl/dce_lane_phase2.sv",
      "rtl/dce_lane_spill.sv",
      "rtl/dce_lane_ontime.sv",
      "rtl/dce_lane_dropped.sv",
      "rtl/dce_lane.sv",
      "rtl/dce_reset.sv",
      "rtl/dce_ring_node.sv",
      "rtl/dce_regs.sv",
      "rtl/dce_share_stage.sv",
      "rtl/dce_edge_loss.sv",
      "rtl/dce_output.sv",
      "rtl/dce.sv",
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dense_blank.hex",
      "tests/cases/dense_raster.hex",
      "tests/cases/dense_setup.hex",
      "tests/cases/mixed_blank.hex",
      "tests/cases/mixed_raster.hex",
      "tests/cases/mixed_setup.hex",
      "tests/cases/stagger1_blank.hex",
      "tests/cases/stagger1_raster.hex",
      "tests/cases/stagger1_setup.hex",
      "tests/cases/stagger8_blank.hex",
      "tests/cases/stagger8_raster.hex",
      "tests/cases/stagger8_setup.hex",
      "tests/cases/tags_script.hex",
      "tests/cases/trims_blank.hex",
      "tests/cases/trims_raster.hex",
      "tests/cases/trims_setup.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stagger1",
      "+test=stagger8",
      "+test=trims",
      "+test=stalls +seed=3",
      "+test=stalls +seed=23",
      "+test=ring",
      "+test=tags",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=dense"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_x"
  },
  "spec": "doc/plan.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dce_x.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
