diff --git a/constraints/func.sdc b/constraints/func.sdc
index 2e60d7b..8e5b68a 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -111,9 +111,10 @@ set apb_sync_inputs   [get_cells {u_apb_regs.u_*_sync.sync_meta*}]
 set committed_copy    [get_cells {u_apb_regs.committed_*}]
 set committed_capture [get_cells {u_desc_unit.pending_bg* u_desc_unit.pending_zc* u_desc_unit.pending_ncb*
                                   u_desc_unit.pending_fs* u_desc_unit.pending_fe*}]
-set snapshot          [get_cells {u_core_ctrl.snapshot_events* u_core_ctrl.snapshot_blocks* u_core_ctrl.snapshot_reps*}]
+set snapshot          [get_cells {u_core_ctrl.snapshot_events* u_core_ctrl.snapshot_blocks* u_core_ctrl.snapshot_reps*
+                                  u_core_ctrl.snapshot_latency*}]
 set snapshot_capture  [get_cells {u_apb_regs.event_flags* u_apb_regs.block_count* u_apb_regs.repetition_count*
-                                  u_apb_regs.u_event_gate.*}]
+                                  u_apb_regs.u_event_gate.* u_apb_regs.latency* u_apb_regs.u_latency_gate.*}]
 
 # Synchronizer inputs from the other domain are bounded to one core period.
 # Hold has no meaning between unrelated clocks, and a two-flop synchronizer
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 0d7029e..3d19f53 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -104,9 +104,10 @@ set apb_sync_inputs   [get_cells {u_apb_regs.u_*_sync.sync_meta*}]
 set committed_copy    [get_cells {u_apb_regs.committed_*}]
 set committed_capture [get_cells {u_desc_unit.pending_bg* u_desc_unit.pending_zc* u_desc_unit.pending_ncb*
                                   u_desc_unit.pending_fs* u_desc_unit.pending_fe*}]
-set snapshot          [get_cells {u_core_ctrl.snapshot_events* u_core_ctrl.snapshot_blocks* u_core_ctrl.snapshot_reps*}]
+set snapshot          [get_cells {u_core_ctrl.snapshot_events* u_core_ctrl.snapshot_blocks* u_core_ctrl.snapshot_reps*
+                                  u_core_ctrl.snapshot_latency*}]
 set snapshot_capture  [get_cells {u_apb_regs.event_flags* u_apb_regs.block_count* u_apb_regs.repetition_count*
-                                  u_apb_regs.u_event_gate.*}]
+                                  u_apb_regs.u_event_gate.* u_apb_regs.latency* u_apb_regs.u_latency_gate.*}]
 
 # Synchronizer inputs from the other domain are bounded to one core period.
 # Hold between the two tester clocks is not defined, and a two-flop
