{
  "top": "rxdsp",
  "files": [
    "rtl/rxdsp_pkg.sv",
    "rtl/rxdsp.sv",
    "rtl/rxdsp_capture.sv",
    "rtl/rxdsp_clock_gate.sv",
    "rtl/rxdsp_clock_mux.sv",
    "rtl/rxdsp_clock_select.sv",
    "rtl/rxdsp_complex_multiplier.sv",
    "rtl/rxdsp_cordic_angle.sv",
    "rtl/rxdsp_cordic_rotor.sv",
    "rtl/rxdsp_cordic_vector.sv",
    "rtl/rxdsp_core_regs.sv",
    "rtl/rxdsp_dump_buffer.sv",
    "rtl/rxdsp_error_stage.sv",
    "rtl/rxdsp_host_port.sv",
    "rtl/rxdsp_lane.sv",
    "rtl/rxdsp_phase_stage.sv",
    "rtl/rxdsp_reset_edge.sv",
    "rtl/rxdsp_reset_sync.sv",
    "rtl/rxdsp_result_fifo.sv",
    "rtl/rxdsp_sequencer.sv",
    "rtl/rxdsp_sine_rom.sv",
    "rtl/rxdsp_sram_256.sv",
    "rtl/rxdsp_sram_512.sv",
    "rtl/rxdsp_sync.sv",
    "rtl/rxdsp_table_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sa",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_sb",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_host",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "clk_scan",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=regs +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=backpressure +seed=3 +random_phase",
      "+test=ready +seed=4 +random_phase",
      "+test=reset_core +seed=5 +random_phase +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_host +seed=6 +random_phase +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +seed=7 +random_phase +verilator+rand+reset+2 +verilator+seed+7",
      "+test=switch +seed=8 +random_phase",
      "+test=commit +seed=9",
      "+test=gaps +seed=10 +random_phase",
      "+test=cases +seed=11 +random_phase +no_clk_sb +verilator+rand+reset+1",
      "+test=scan +seed=12 +test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxdsp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxdsp_100.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
