{
  "top": "corr_tile",
  "files": [
    "build/eco/src/rtl/common/l2c_pkg.sv",
    "build/eco/src/rtl/common/cdc_sync.sv",
    "build/eco/src/rtl/common/clk_gate.sv",
    "build/eco/src/rtl/common/rst_sync.sv",
    "build/eco/src/rtl/common/sram_128x64.sv",
    "build/eco/src/rtl/common/sram_256x256.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/tile/carrier_nco.sv",
    "build/eco/src/rtl/tile/chan_seq.sv",
    "build/eco/src/rtl/tile/code_gen.sv",
    "build/eco/src/rtl/tile/corr_array.sv",
    "build/eco/src/rtl/tile/corr_column.sv",
    "build/eco/src/rtl/tile/corr_tile.sv",
    "build/eco/src/rtl/tile/dump_unit.sv",
    "build/eco/src/rtl/tile/replay_in.sv",
    "build/eco/src/rtl/tile/replica_gen.sv",
    "build/eco/src/rtl/tile/rotator.sv",
    "build/eco/src/rtl/tile/tile_if.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2c_tb",
    "files": [
      "build/eco/src/rtl/top/aid_in.sv",
      "build/eco/src/rtl/top/buf_writer.sv",
      "build/eco/src/rtl/top/cmd_arbiter.sv",
      "build/eco/src/rtl/top/evt_router.sv",
      "build/eco/src/rtl/top/l2c_corr.sv",
      "build/eco/src/rtl/top/loop_cordic.sv",
      "build/eco/src/rtl/top/loop_divider.sv",
      "build/eco/src/rtl/top/loop_engine.sv",
      "build/eco/src/rtl/top/loop_multiplier.sv",
      "build/eco/src/rtl/top/meas_out.sv",
      "build/eco/src/rtl/top/reg_bus.sv",
      "build/eco/src/rtl/top/replay_ctrl.sv",
      "build/eco/src/rtl/top/ring_if.sv",
      "build/eco/src/rtl/top/sample_buffer.sv",
      "build/eco/src/rtl/top/smp_front.sv",
      "build/eco/src/tb/l2c_ref_pkg.sv",
      "build/eco/src/tb/l2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=model_acq",
      "+test=model_trk",
      "+test=codes",
      "+test=acquire",
      "+test=track",
      "+test=resets",
      "+test=meas_stall",
      "+test=aid_burst",
      "+test=back_to_back",
      "+test=stale",
      "+test=many_tracks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/l2c_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/corr_tile_func_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design & Realization of a Low Power DSP Architecture for GPS Receivers (E. Firouzi), sections 2.10 to 2.12 and 4.6",
      "IS-GPS-200, Table 3-IIa"
    ]
  }
}
