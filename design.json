{
  "top": "msd",
  "files": [
    "rtl/msd_pkg.sv",
    "rtl/msd_sync.sv",
    "rtl/msd_reset_sync.sv",
    "rtl/msd_clock_gate.sv",
    "rtl/msd_sram_64x256.sv",
    "rtl/msd_sram_128x64.sv",
    "rtl/msd_sram_128x64_2p.sv",
    "rtl/msd_sram_256x32.sv",
    "rtl/msd_passthru.sv",
    "rtl/msd_sample_in.sv",
    "rtl/msd_sample_store.sv",
    "rtl/msd_dispatch.sv",
    "rtl/msd_lane_feed.sv",
    "rtl/msd_bmu.sv",
    "rtl/msd_acs.sv",
    "rtl/msd_survivor.sv",
    "rtl/msd_best_state.sv",
    "rtl/msd_decoder.sv",
    "rtl/msd_cluster.sv",
    "rtl/msd_lane_fifo.sv",
    "rtl/msd_lane.sv",
    "rtl/msd_stitch_queue.sv",
    "rtl/msd_stitch.sv",
    "rtl/msd_hist.sv",
    "rtl/msd_region.sv",
    "rtl/msd_bucket_dl.sv",
    "rtl/msd_bucket.sv",
    "rtl/msd_regs_port.sv",
    "rtl/msd_regs.sv",
    "rtl/msd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "rp_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rp_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "msd_tb",
    "files": ["tb/msd_tb_pkg.sv", "tb/msd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=detect +seed=2",
      "+test=regions+table_full +seed=3",
      "+test=bucket_full+long +seed=5",
      "+test=overflow +seed=6",
      "+test=span_queue +seed=7",
      "+test=banks +seed=8",
      "+test=resets +seed=9",
      "+test=regport +seed=10",
      "+test=dlist +seed=11",
      "+test=short_tracks +seed=13",
      "+test=stream+queue_records+queue_word_tracks+queue_banks+queue_drain+flush_end_word+queue_two_entries +seed=14"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msd_model/scanner.py",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/msd_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
