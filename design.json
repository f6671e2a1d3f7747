{
  "top": "mra",
  "files": [
    "rtl/mra_pkg.sv",
    "rtl/mra_sync.sv",
    "rtl/mra_gray_sync.sv",
    "rtl/mra_reset_sync.sv",
    "rtl/mra_clock_gate.sv",
    "rtl/mra_clock_mux.sv",
    "rtl/mra_occ.sv",
    "rtl/mra_crc32.sv",
    "rtl/mra_link_rx.sv",
    "rtl/mra_insert.sv",
    "rtl/mra_ram_128x64.sv",
    "rtl/mra_line_buffer.sv",
    "rtl/mra_hazard.sv",
    "rtl/mra_tags.sv",
    "rtl/mra_commit.sv",
    "rtl/mra_apply.sv",
    "rtl/mra_fab_restart.sv",
    "rtl/mra_fab_domain.sv",
    "rtl/mra_restart.sv",
    "rtl/mra_ack.sv",
    "rtl/mra_domain_port.sv",
    "rtl/mra_csr.sv",
    "rtl/mra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mra_tb",
    "files": [
      "tb/mra_fault_pkg.sv",
      "model/mra_ref.sv",
      "tb/mra_bench_pkg.sv",
      "tb/mra_hub.sv",
      "tb/mra_fabric.sv",
      "tb/mra_csr_driver.sv",
      "tb/mra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=crc +seed=2",
      "+test=ecc +seed=3",
      "+test=hazard +seed=4",
      "+test=order +seed=5",
      "+test=reset_fab +seed=6",
      "+test=reset_rx +seed=7",
      "+test=sweep_config +seed=8",
      "+test=sweep_gray +seed=9",
      "+test=reset_all +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=registers +seed=11",
      "+test=occ +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mra_ref.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_apply_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
