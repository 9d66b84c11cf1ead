{
  "top": "cxl_rx_wcb",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/block_aligner.sv",
    "rtl/lane/descrambler.sv",
    "rtl/lane/deskew_fifo.sv",
    "rtl/lane/eb_read_control.sv",
    "rtl/lane/eb_write_control.sv",
    "rtl/lane/elastic_buffer.sv",
    "rtl/lane/gray_decode.sv",
    "rtl/lane/gray_pointer.sv",
    "rtl/lane/lane_status.sv",
    "rtl/lane/pipe_capture.sv",
    "rtl/lane/pointer_distance.sv",
    "rtl/lane/prbs_checker.sv",
    "rtl/lane/reset_handshake.sv",
    "rtl/lane/rx_lane.sv",
    "rtl/lane/skp_marker.sv",
    "rtl/mem/regfile_32x46.sv",
    "rtl/mem/regfile_64x64.sv",
    "rtl/mem/sram_256x256.sv",
    "rtl/link/crc16_shift.sv",
    "rtl/link/crc16_word.sv",
    "rtl/link/flit_assembler.sv",
    "rtl/link/lane_aligner.sv",
    "rtl/link/lane_receiver.sv",
    "rtl/link/link_control.sv",
    "rtl/link/link_path.sv",
    "rtl/link/read_lookup.sv",
    "rtl/link/read_release.sv",
    "rtl/link/slot_decoder.sv",
    "rtl/wcb/bank_arbiter.sv",
    "rtl/wcb/bank_array.sv",
    "rtl/wcb/evict_output.sv",
    "rtl/wcb/eviction_engine.sv",
    "rtl/wcb/fill_receiver.sv",
    "rtl/wcb/line_state.sv",
    "rtl/wcb/merge_pipeline.sv",
    "rtl/wcb/read_fetch.sv",
    "rtl/wcb/request_arbiter.sv",
    "rtl/wcb/request_queue.sv",
    "rtl/wcb/store_buffer.sv",
    "rtl/wcb/wcb_core.sv",
    "rtl/ahb/ahb_bridge.sv",
    "rtl/ahb/ahb_slave.sv",
    "rtl/ahb/core_registers.sv",
    "rtl/cxl_rx_wcb.sv",
    "rtl/top_clocking.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cxl_rx_wcb_tb",
    "files": [
      "model/wcb_reference.sv",
      "tb/link_transmitter.sv",
      "tb/flash_model.sv",
      "tb/ahb_master.sv",
      "tb/cxl_rx_wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acceptance +offset_ppm=5600 +skew_bits=192",
      "+test=acceptance +offset_ppm=-5600 +skew_bits=192",
      "+test=latency +offset_ppm=-250 +lane_phases=1",
      "+test=link_errors",
      "+test=core_reset",
      "+test=ordering,partial,lru_victim",
      "+test=holds,model_cases",
      "+test=skp_errors +offset_ppm=5600 +skew_bits=192",
      "+test=deskew_fill +offset_ppm=5600 +skew_bits=192 +lane_resets=3 +reset_gap=125",
      "+test=dense_skp_slow_line +offset_ppm=-5600 +skew_bits=192 +lane_phases=1",
      "+test=lock_apart_dense_skp +offset_ppm=5600 +skew_bits=0 +lane_phases=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wcb_reference.sv",
  "macros": [
    "rx_lane",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cxl_rx_wcb/setup.tcl",
    "sdc": [
      "constraints/cxl_rx_wcb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_store",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
