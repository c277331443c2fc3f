{
  "top": "satipo",
  "files": [
    "rtl/accum_ram.v",
    "rtl/adc_capture.v",
    "rtl/bessel_ram.v",
    "rtl/clk_rst.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/demod_lane.v",
    "rtl/fit_cordic.v",
    "rtl/fit_engine.v",
    "rtl/fit_lane.v",
    "rtl/fit_multiplier.v",
    "rtl/fit_reciprocal.v",
    "rtl/fit_seed_store.v",
    "rtl/fit_sincos.v",
    "rtl/fit_solver.v",
    "rtl/harm_demod.v",
    "rtl/mbist_ctrl.v",
    "rtl/mod_sequencer.v",
    "rtl/reg_file.v",
    "rtl/reset_sync.v",
    "rtl/result_port.v",
    "rtl/satipo.v",
    "rtl/satipo_core.v",
    "rtl/scan_out_mux.v",
    "rtl/sine_table.v",
    "rtl/spi_slave.v",
    "rtl/synchronizer.v",
    "rtl/table_loader.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_dclk",
      "period_ns": 83.333,
      "target_ns": 83.333
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "satipo_tb",
    "files": [
      "tb/satipo_tb_pkg.sv",
      "tb/satipo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=spi",
      "+test=sync",
      "+test=adc",
      "+test=dac",
      "+test=cuts +pulses=2",
      "+test=cuts +pulses=5",
      "+test=bist_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fit.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
