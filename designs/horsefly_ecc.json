{
  "top": "horsefly_ecc",
  "files": [
    "rtl/ecc_clock_gate.sv",
    "rtl/ecc_map_ram.sv",
    "rtl/ecc_matrix_ram.sv",
    "rtl/ecc_check_array.sv",
    "rtl/ecc_permute.sv",
    "rtl/ecc_unpermute.sv",
    "rtl/ecc_slice_staging.sv",
    "rtl/ecc_slice_lane.sv",
    "rtl/ecc_slice.sv",
    "rtl/ecc_sync.sv",
    "rtl/ecc_error_counter.sv",
    "rtl/ecc_read_output.sv",
    "rtl/ecc_dram_queue.sv",
    "rtl/ecc_channel.sv",
    "rtl/ecc_reg_port.sv",
    "rtl/ecc_config.sv",
    "rtl/horsefly_ecc.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/horsefly_ecc_model_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "horsefly_ecc_tb",
    "files": [
      "model/ecc_code_pkg.sv",
      "model/horsefly_ecc_model_pkg.sv",
      "tb/horsefly_ecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=4",
      "+test=slots +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bad_tables +seed=8",
      "+test=errors +seed=9",
      "+test=registers +seed=10",
      "+test=slots +seed=11",
      "+test=errors +seed=12"
    ]
  },
  "macros": [
    "ecc_slice",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/horsefly_ecc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  }
}
