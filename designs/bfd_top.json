{
  "top": "bfd_top",
  "files": [
    "rtl/bfd_pkg.sv",
    "rtl/bfd_bist_pkg.sv",
    "rtl/bfd_matrix_pkg.sv",
    "rtl/bfd_regs_pkg.sv",
    "rtl/bfd_collar_ctrl.sv",
    "rtl/bfd_compare.sv",
    "rtl/bfd_core_ctrl.sv",
    "rtl/bfd_core_decide.sv",
    "rtl/bfd_core_column_split.sv",
    "rtl/bfd_core_sched.sv",
    "rtl/bfd_core_rotator.sv",
    "rtl/clock_gate.sv",
    "rtl/bfd_core_synd_bank.sv",
    "rtl/bfd_core_beat_split.sv",
    "rtl/bfd_core_transfer.sv",
    "rtl/bfd_core_weight.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/ram_1p_128x64.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/bfd_core.sv",
    "rtl/bfd_fw_station.sv",
    "rtl/bfd_hub.sv",
    "rtl/bfd_loader.sv",
    "rtl/bfd_mbist_seq.sv",
    "rtl/sync_2ff.sv",
    "rtl/bfd_regs_agent.sv",
    "rtl/bfd_regs_config.sv",
    "rtl/bfd_regs_slave.sv",
    "rtl/reset_bypass.sv",
    "rtl/bfd_reset_sync.sv",
    "rtl/bfd_regs.sv",
    "rtl/bfd_spine_reg.sv",
    "rtl/bfd_spine_reset.sv",
    "rtl/bfd_zone_reset.sv",
    "rtl/bfd_top_status.sv",
    "rtl/bfd_unloader.sv",
    "rtl/bfd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "hclk",
      "period_ns": 1.336,
      "target_ns": 1.336
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "bfd_tb",
    "files": [
      "tb/bfd_tb_pkg.sv",
      "tb/bfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=mbist +fault0=u_core2.u_weak1,127,63,stuck0,0,3300 +fault1=u_core0.u_weak1,120,12,bridge,200,1300 +fault2=u_core6.u_dec0,101,33,stuck0,3300 +fault3=u_core1.u_hard1,126,1,stuck1,3300 +fault4=u_core0.u_weak0,98,50,stuck0,3300",
      "+test=early +then=enable_fault +fault0=u_core3.u_dec1,40,17,stuck1,8000",
      "+test=bcast +then=enable_wait +fault0=u_core5.u_dec2,63,0,stuck1,1000,2180 +fault1=u_core5.u_dec2,63,0,stuck1,4000,5180",
      "+test=exclusion +fault0=u_core5.u_dec2,96,0,stuck1 +fault1=u_core4.u_hard2,100,5,stuck0",
      "+test=reset_core +fault0=u_core3.u_dec1,110,30,bridge",
      "+test=reset_fabric +fault0=u_core0.u_hard0,120,31,stuck1 +fault1=u_core7.u_weak2,105,40,stuck0",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +then=enable_zero",
      "+test=framing +then=enable_winner",
      "+test=backpressure +then=enable_reset",
      "+test=config_race +then=enable_race",
      "+test=passthrough +then=enable_single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfd_model.py",
  "macros": [
    {
      "name": "bfd_core",
      "design": "designs/bfd_core.json"
    },
    {
      "name": "fakeram7_128x64",
      "model": "models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfd_top.sdc",
      "constraints/bfd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
