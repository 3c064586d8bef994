{
  "top": "albatross",
  "files": [
    "rtl/albatross_pkg.sv",
    "rtl/albatross_sine_table.sv",
    "rtl/albatross_mul.sv",
    "rtl/albatross_fft_bf2i.sv",
    "rtl/albatross_fft_bf2ii.sv",
    "rtl/albatross_fft_twiddle.sv",
    "rtl/albatross_fft_twiddle8.sv",
    "rtl/albatross_fft.sv",
    "rtl/albatross_cordic.sv",
    "rtl/albatross_phasor.sv",
    "rtl/albatross_peak.sv",
    "rtl/albatross_corr.sv",
    "rtl/albatross_resamp_radius.sv",
    "rtl/albatross_resamp_coord.sv",
    "rtl/albatross_resamp_interp.sv",
    "rtl/albatross_resamp.sv",
    "rtl/albatross_sram.sv",
    "rtl/albatross_clock_gate.sv",
    "rtl/albatross_scan_out_gate.sv",
    "rtl/albatross_reset_sync.sv",
    "rtl/albatross_regs_core.sv",
    "rtl/albatross_regs.sv",
    "rtl/albatross_seq_source.sv",
    "rtl/albatross_seq_sink.sv",
    "rtl/albatross_seq.sv",
    "rtl/albatross_tile_in.sv",
    "rtl/albatross_res_out.sv",
    "rtl/albatross.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "axil_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "albatross_tb",
    "files": [
      "tb/albatross_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=regs +seed=2",
      "+test=malformed",
      "+test=cases +sets=rotations,shifts,scales",
      "+test=cases +sets=dc_phase,flat,options,ties",
      "+test=reset_core +seed=3",
      "+test=reset_axil +seed=4",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+14",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/albatross_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
