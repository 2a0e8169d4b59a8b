{
  "top": "proustite_cpe",
  "files": [
    "rtl/cpe_sync.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_sram_sp1024x32.sv",
    "rtl/cpe_sram_sp512x32.sv",
    "rtl/cpe_sram_tp1024x32.sv",
    "rtl/cpe_ring_node.sv",
    "rtl/cpe_ring_sync.sv",
    "rtl/cpe_nonlinearity.sv",
    "rtl/cpe_capture.sv",
    "rtl/cpe_sequencer.sv",
    "rtl/cpe_fft_control.sv",
    "rtl/cpe_bank_crossbar.sv",
    "rtl/cpe_butterfly.sv",
    "rtl/cpe_twiddle.sv",
    "rtl/cpe_fft.sv",
    "rtl/cpe_power_accumulate.sv",
    "rtl/cpe_accumulator.sv",
    "rtl/cpe_peak_search.sv",
    "rtl/cpe_spectrum_output.sv",
    "rtl/proustite_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "proustite_cpe_tb",
    "files": [
      "tb/cpe_tb_ring_host.sv",
      "tb/cpe_tb_sample_source.sv",
      "tb/cpe_tb_spectrum_sink.sv",
      "tb/proustite_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=bpsk +seed=3",
      "+test=qpsk +seed=4",
      "+test=tones +seed=5",
      "+test=noise +seed=6",
      "+test=levels +seed=7",
      "+test=stream +seed=8",
      "+test=errors +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=start_sweep +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/proustite_cpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
