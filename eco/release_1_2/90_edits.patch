--- a/flow/eco.mk
+++ b/flow/eco.mk
@@ -8,4 +8,4 @@
 ECO_HOLD_MARGIN = 0.025
 
 # Netlist edits of a later ECO, a Tcl script sourced ahead of the repair (empty for none)
-ECO_EDIT_TCL =
+ECO_EDIT_TCL = $(PROJECT_ROOT)/eco/release_1_2/edits.tcl
