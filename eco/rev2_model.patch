Change C1 (release 1.2), reference model: the CTRL write table with the
refused start, its checks, and the generated run-control cases.

diff --git a/model/check_model.py b/model/check_model.py
index d67b9ed..31ca9b2 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -95,6 +95,35 @@ claim("rank-4 channels agree", worst_relative < 1e-3,
       f"largest difference {worst_absolute} accumulator units, {worst_relative:.2e} of full scale")
 
 
+# CTRL WRITES
+# The rows of the CTRL table in the interface specification: RUN, the state it matches (checker state,
+# memory clear busy, any TRIP_CAUSE bit latched), outcome and response.
+
+CTRL_TABLE = [
+    (1, lambda state, busy, cause: state == model.STOPPED and not busy and not cause,
+     model.RUN_STARTS, model.OKAY),
+    (1, lambda state, busy, cause: state == model.STOPPED and not busy and cause,
+     model.NO_CHANGE, model.SLVERR),
+    (1, lambda state, busy, cause: state == model.RUNNING, model.NO_CHANGE, model.OKAY),
+    (1, lambda state, busy, cause: state == model.STOPPING or busy, model.NO_CHANGE, model.SLVERR),
+    (0, lambda state, busy, cause: state == model.RUNNING, model.STOP_REQUESTED, model.OKAY),
+    (0, lambda state, busy, cause: state in (model.STOPPING, model.STOPPED), model.NO_CHANGE, model.OKAY),
+]
+
+# the memory clear runs only while stopped, after the core reset
+states = [(model.STOPPED, False), (model.STOPPED, True), (model.RUNNING, False), (model.STOPPING, False)]
+cause_values = [0] + [1 << bit for bit in range(8)] + [0xFF]
+wrong = []
+combinations = 0
+for (state, busy), causes, run in itertools.product(states, cause_values, (0, 1)):
+    rows = [row for row in CTRL_TABLE if row[0] == run and row[1](state, busy, causes != 0)]
+    combinations += 1
+    if len(rows) != 1 or model.ctrl_write(state, busy, causes, run) != rows[0][2:]:
+        wrong.append(f"RUN={run} {state}{' clear busy' if busy else ''} causes {causes:02x}")
+claim("CTRL table", not wrong,
+      f"{combinations} writes, each matching one row" + (f"; differing: {', '.join(wrong)}" if wrong else ""))
+
+
 # CASES ARE REPRODUCIBLE
 
 root = pathlib.Path(__file__).resolve().parent.parent
diff --git a/model/gen_cases.py b/model/gen_cases.py
index ba88a15..f7a0c7c 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -460,6 +460,27 @@ def faults_case(seed, workload):
     return steps
 
 
+# RUN CONTROL CASE
+
+STATUS_CODES = {(model.STOPPED, True): 0x6, (model.STOPPED, False): 0x2, (model.RUNNING, False): 0x1,
+                (model.STOPPING, False): 0x8}
+
+
+def run_control_case():
+    """Every CTRL write in every state that the ports can reach, with the model's outcome."""
+    rows = []
+    for (state, busy), status in STATUS_CODES.items():
+        # no cause can be latched while the memory clear runs
+        for cause in ((0,) if busy else (0, 1)):
+            for run in (1, 0):
+                outcome, response = model.ctrl_write(state, busy, cause, run)
+                rows.append((status << 16) | (cause << 12) | (run << 8) | (outcome << 4) | response)
+    write_hex(CASES / "run_control/ctrl.hex", rows, 5,
+              "STATUS before, any TRIP_CAUSE bit set, RUN written, outcome (0 none, 1 run starts, "
+              "2 stop requested), response")
+    return rows
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases to tests/cases.")
     parser.add_argument("--seed", type=int, default=2024)
@@ -471,10 +492,12 @@ def main():
     workload = workload_case(arguments.seed)
     trip = trip_case(arguments.seed + 1)
     steps = faults_case(arguments.seed + 2, workload)
+    control = run_control_case()
     print(f"workload: RESULT_SHIFT {workload['shift']}, TOL_ABS {workload['tol_abs']}, "
           f"TOL_REL {workload['tol_rel']}, {len(workload['vectors'])} vectors")
     print(f"trip: saturating point {trip['sat_point']}, limits {min(trip['diag'])} to {max(trip['diag'])}")
     print(f"faults: {len(steps)} steps")
+    print(f"run control: {len(control)} CTRL writes")
     return 0
 
 
diff --git a/model/sar_model.py b/model/sar_model.py
index 4b81ced..9dc3d8a 100644
--- a/model/sar_model.py
+++ b/model/sar_model.py
@@ -261,3 +261,28 @@ def block_sums(results_per_vector):
             sums[2 * p] += a
             sums[2 * p + 1] += b
     return sums
+
+
+# RUN CONTROL
+
+STOPPED = "stopped"
+RUNNING = "running"
+STOPPING = "stopping"
+
+OKAY = 0b00
+SLVERR = 0b10
+
+NO_CHANGE = 0
+RUN_STARTS = 1
+STOP_REQUESTED = 2
+
+
+def ctrl_write(state, clear_busy, causes, run):
+    """Outcome and response of a CTRL write, from the causes latched before the deciding edge."""
+    if not run:
+        return (STOP_REQUESTED, OKAY) if state == RUNNING else (NO_CHANGE, OKAY)
+    if state == RUNNING:
+        return NO_CHANGE, OKAY
+    if state == STOPPING or clear_busy or causes:
+        return NO_CHANGE, SLVERR
+    return RUN_STARTS, OKAY
