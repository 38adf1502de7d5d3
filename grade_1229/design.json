{
  "top": "harq_combiner",
  "files": [
    "grade_1229/rtl/clock_gate.v",
    "grade_1229/rtl/group_clock_gate.v",
    "grade_1229/rtl/sync_2ff.v",
    "grade_1229/rtl/reset_sync.v",
    "grade_1229/rtl/sram_bank.v",
    "grade_1229/rtl/bank_port.v",
    "grade_1229/rtl/llr_input.v",
    "grade_1229/rtl/llr_weight.v",
    "grade_1229/rtl/desc_unit.v",
    "grade_1229/rtl/row_tracker.v",
    "grade_1229/rtl/drm_crossbar.v",
    "grade_1229/rtl/engine_dispatch.v",
    "grade_1229/rtl/combine_engine.v",
    "grade_1229/rtl/buffer_reader.v",
    "grade_1229/rtl/core_ctrl.v",
    "grade_1229/rtl/revision_id.v",
    "grade_1229/rtl/apb_regs.v",
    "grade_1229/rtl/harq_combiner.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_combiner_tb",
    "files": [
      "build/grade_1229/tb/harq_combiner_tb.sv",
      "build/grade_1229/tb/fakeram_256x128.v",
      "build/grade_1229/tb/cells/ICGx1_ASAP7_75t_R.v",
      "build/grade_1229/tb/cells/AND2x2_ASAP7_75t_R.v",
      "build/grade_1229/tb/cells/OR2x2_ASAP7_75t_R.v",
      "build/grade_1229/tb/cells/TIEHIx1_ASAP7_75t_R.v",
      "build/grade_1229/tb/cells/TIELOx1_ASAP7_75t_R.v"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=small_lift",
      "+test=wrap",
      "+test=stalls +seed=1",
      "+test=malformed",
      "+test=config",
      "+test=abandon",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": null,
  "model": "model/harq_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade_1229/grade.mk",
    "sdc": [
      "grade_1229/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
