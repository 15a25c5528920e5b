{
  "top": "obmc_part",
  "files": [
    "rtl/obmc_sram_256x64.v",
    "rtl/obmc_clock_gate.v",
    "rtl/obmc_sync.v",
    "rtl/obmc_reset_sync.v",
    "rtl/obmc_part_fill.v",
    "rtl/obmc_part_hlane.v",
    "rtl/obmc_part_hstore.v",
    "rtl/obmc_part_lanes.v",
    "rtl/obmc_part_outbuf.v",
    "rtl/obmc_part_readpath.v",
    "rtl/obmc_part_reqchain.v",
    "rtl/obmc_part_ring.v",
    "rtl/obmc_part_sched.v",
    "rtl/obmc_part_skid.v",
    "rtl/obmc_part_vecin.v",
    "rtl/obmc_part_vlane.v",
    "rtl/obmc_part_winparam.v",
    "rtl/obmc_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "obmc_part_tb",
    "files": [
      "tb/obmc_tb_pkg.sv",
      "tb/obmc_tb_ring_master.sv",
      "tb/obmc_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=wide +test=workload +part=3 +stall=0 +latency=1 +watchdog_us=2000",
      "+case=pan +test=latency +part=3 +stall=0",
      "+case=edges +test=latency +part=3 +stall=0",
      "+case=edges +test=latency +part=0 +stall=0",
      "+case=collide +test=frames +part=2 +full",
      "+case=collide +test=frames +part=0 +stress +hold_last",
      "+case=twoframes +test=frames +part=3",
      "+case=shear +test=frames +part=2 +pace=sweep +then=split",
      "+case=burst +test=frames +part=0 +stress +then=collide +tail_hold",
      "+case=still +test=registers +part=3",
      "+case=still +test=clk_reset +part=1",
      "+case=far +test=ring_reset +part=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/obmc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/part.mk",
    "sdc": [
      "constraints/obmc_part.sdc",
      "constraints/obmc_part_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
