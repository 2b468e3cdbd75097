{
  "top": "ibaneta_lq",
  "files": [
    "rtl/lq_sync.sv",
    "rtl/lq_reset_sync.sv",
    "rtl/lq_clock_gate.sv",
    "rtl/lq_regfile.sv",
    "rtl/lq_bank.sv",
    "rtl/lq_secded.sv",
    "rtl/lq_datapath.sv",
    "rtl/lq_register_file.sv",
    "rtl/lq_register_port.sv",
    "rtl/lq_search_input.sv",
    "rtl/lq_compare_slice.sv",
    "rtl/lq_oldest_select.sv",
    "rtl/lq_thread.sv",
    "rtl/lq_clock_control.sv",
    "rtl/ibaneta_lq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibaneta_lq_tb",
    "files": [
      "models/fakeregfile_32x46.v",
      "tb/lq_tb_pkg.sv",
      "tb/lq_env.sv",
      "tb/ibaneta_lq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=conflict +seed=2",
      "+test=ordering +seed=3",
      "+test=retire +seed=4",
      "+test=flush +seed=5",
      "+test=capacity +seed=6",
      "+test=ecc_registers +seed=7",
      "+test=reset +seed=8",
      "+test=gating +seed=9",
      "+test=latency +seed=10",
      "+test=workload +seed=11",
      "+test=idle +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lq_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ibaneta_lq.sdc"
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
