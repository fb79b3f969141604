{
  "top": "sukkur_bde",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/ahb_if.v",
    "rtl/clk_ctl.v",
    "rtl/delay_rd.v",
    "rtl/energy_det.v",
    "rtl/est_angle.v",
    "rtl/est_cordic.v",
    "rtl/est_derot.v",
    "rtl/est_fetch.v",
    "rtl/est_fft.v",
    "rtl/est_fft_peak.v",
    "rtl/est_fft_stage.v",
    "rtl/est_fft_twiddle.v",
    "rtl/est_fft_w8.v",
    "rtl/est_queue.v",
    "rtl/est_top.v",
    "rtl/est_unit.v",
    "rtl/est_uw.v",
    "rtl/est_uw_lane.v",
    "rtl/mbist.v",
    "rtl/rec_mem.v",
    "rtl/rec_out.v",
    "rtl/regs.v",
    "rtl/ring_mem.v",
    "rtl/ring_reader.v",
    "rtl/ring_replay.v",
    "rtl/ring_walker.v",
    "rtl/ring_wr.v",
    "rtl/timing_est.v",
    "rtl/west_in.v",
    "rtl/sukkur_bde.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sukkur_bde_tb",
    "files": [
      "tb/macro_probe.sv",
      "tb/sukkur_bde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_carriers",
      "+test=idle",
      "+test=irregular",
      "+test=low_rate",
      "+test=resets",
      "+test=enable",
      "+test=frames",
      "+test=ahb",
      "+test=mbist +stuck_bit",
      "+test=bursts",
      "+test=corners +verilator+error+limit+10000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sukkur_bde/setup.tcl",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
