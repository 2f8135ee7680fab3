--- a/model/pewter_vd_model.py
+++ b/model/pewter_vd_model.py
@@ -17,6 +17,10 @@
 FTARGET1 = 2
 DELAY = 3
 COEF0 = 4
+ID = 63
+
+BLOCK_CODE = 0x5644
+LAYOUT_REVISION = 0x13
 
 OKAY = 0
 SLVERR = 2
@@ -33,6 +37,10 @@
     return [0x00183018, 0x18201808, 0x00000008, 0x00000100] + [0] * num_classes
 
 
+def id_value(num_classes):
+    return (BLOCK_CODE << 16) | ((num_classes & 0xFF) << 8) | LAYOUT_REVISION
+
+
 # arithmetic
 
 def signed(value, bits):
@@ -331,6 +339,10 @@
     return index if index < COEF0 + num_classes else None
 
 
+def is_id(address):
+    return (address & 0xFF) >> 2 == ID
+
+
 def strobe_mask(strobe):
     return sum(0xFF << (8 * k) for k in range(4) if (strobe >> k) & 1)
 
@@ -376,7 +388,9 @@
         if accept < free[op.kind] or not live(accept):
             raise ValueError("operation would wait: %r" % (op,))
         index = register_index(op.address, num_classes)
-        response = OKAY if index is not None else SLVERR
+        # ID is read-only, so a write to it answers as an unmapped offset does
+        mapped = index is not None or (op.kind == READ and is_id(op.address))
+        response = OKAY if mapped else SLVERR
         loaded = accept + 6
         done = loaded + 2 * op.ready_delay + 2
 
@@ -414,6 +428,8 @@
             value = 0
             if index is not None and not result.cut:
                 value = registers_at(history, result.update - 1)[index]
+            elif is_id(result.operation.address) and not result.cut:
+                value = id_value(num_classes)
             results[k] = result._replace(data=value)
     return results, history
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -17,6 +17,10 @@
 RESET_ROWS = 8
 WRITE_SPACING = 10
 
+# identification register and the offsets one address bit away from it, unmapped at every class count
+ID_ADDRESS = 0xFC
+ID_NEIGHBOURS = tuple(ID_ADDRESS ^ (4 << bit) for bit in range(6))
+
 # channel and targets of the data runs
 CHANNEL = (21, 40, 29, 12, 5)
 FINAL_TARGET = (20, 40, 30, 12, 4)
@@ -101,6 +105,36 @@
     def next_even(self, cycle):
         return max(cycle, self.cycle) + (max(cycle, self.cycle) % 2)
 
+    def fit(self, kind, address, earliest, data=0, strobe=0xF, exact=False):
+        """Operation added to a finished drive, in the first slot from earliest that moves no other."""
+        issue = earliest + earliest % 2
+        while issue + 12 <= self.cycle:
+            operation = Operation(issue, kind, address, data & 0xFFFFFFFF, strobe, 0)
+            trial = sorted(self.operations + [operation], key=lambda op: op.issue)
+            try:
+                results, _ = model.register_file(self.rows, trial)
+            except ValueError:
+                results = None
+            if results and not any(result.cut for result in results if result.operation is operation):
+                self.operations = trial
+                return issue
+            if exact:
+                break
+            issue += 2
+        raise ValueError("%s: no slot for %r from cycle %d" % (self.name, (kind, address), earliest))
+
+    def back_to_back(self, addresses, earliest):
+        """Reads at the slave's full rate, each issued as the previous response is loaded."""
+        issue = self.fit(READ, addresses[0], earliest)
+        for address in addresses[1:]:
+            issue = self.fit(READ, address, issue + 8, exact=True)
+        return issue
+
+    def edges_of(self, bit, level):
+        """Cycles in which a drive bit changes to level."""
+        return [c for c in range(1, len(self.rows))
+                if (self.rows[c] >> bit) & 1 == level and (self.rows[c - 1] >> bit) & 1 != level]
+
     def startup(self, writes, valid=True):
         """Both resets low, then configuration under rst_n, then release."""
         self.core_reset = 0
@@ -187,6 +221,16 @@
     stream = Stream(rng, 2800)
     run.startup(register_writes(100, num_classes))
     run.pairs(stream, [True] * 2500)
+
+    # ID between reads of other registers, then back to back
+    last_coef = 0x10 + 4 * (num_classes - 1)
+    cycle = 300
+    for address in (0x00, ID_ADDRESS, 0x04, ID_ADDRESS, 0x08, ID_ADDRESS, 0x0C, ID_ADDRESS, last_coef, ID_ADDRESS,
+                    0x10):
+        cycle = run.fit(READ, address, cycle) + 10
+    run.back_to_back([ID_ADDRESS] * 4 + [0x00, ID_ADDRESS, last_coef, ID_ADDRESS, ID_NEIGHBOURS[0], ID_ADDRESS],
+                     cycle + 40)
+    run.fit(READ, ID_ADDRESS, run.cycle - 12)
     return run, stream
 
 
@@ -196,6 +240,18 @@
     run.startup(register_writes(200, num_classes))
     run.pairs(stream, [True])
     run.pairs(stream, stall_pattern(rng, 2800))
+
+    # ID responses seen in cycles with fe_valid low, every fourth a back-to-back group across the drop
+    release = run.edges_of(31, 1)[-1]
+    drops = [cycle for cycle in run.edges_of(29, 0) if cycle > release + 20]
+    cycle = 0
+    for count, first in enumerate(drops[::len(drops) // 20]):
+        if first - 17 < cycle:
+            continue
+        if count % 4 == 3:
+            cycle = run.back_to_back([ID_ADDRESS, ID_ADDRESS, 0x00, ID_ADDRESS], first - 17) + 10
+        else:
+            cycle = run.fit(READ, ID_ADDRESS, first - 9) + 10
     return run, stream
 
 
@@ -213,6 +269,11 @@
 
     run.core_pulse(6)
     run.pairs(stream, [True] * 1300)
+
+    # ID across the rst_n pulse and after it
+    pulse = run.edges_of(31, 0)[-1]
+    run.fit(READ, ID_ADDRESS, pulse - 4)
+    run.fit(READ, ID_ADDRESS, pulse + 8)
     return run, stream
 
 
@@ -248,6 +309,12 @@
         if address != 0x0C:
             run.write(address, data)
     run.pairs(stream, [True] * (1700 - stream.next))
+
+    # ID in the first free slots after each aresetn pulse
+    for release in run.edges_of(30, 1)[1:]:
+        issue = run.fit(WRITE, ID_ADDRESS, release, 0xFFFFFFFF)
+        run.fit(READ, ID_ADDRESS, release)
+        run.fit(READ, ID_ADDRESS, issue + 2)
     return run, stream
 
 
@@ -267,6 +334,10 @@
         if address != 0x0C:
             run.write(address, data)
     run.pairs(stream, [True] * 1150)
+
+    # ID across the minimum rst_n pulse and after the minimum aresetn pulse
+    run.fit(READ, ID_ADDRESS, run.edges_of(31, 0)[-1] - 4)
+    run.fit(READ, ID_ADDRESS, run.edges_of(30, 1)[-1])
     return run, stream
 
 
@@ -319,6 +390,33 @@
     traffic(30)
     run.write(0x04, pack(FINAL_TARGET[:4]), ready_delay=5)
     traffic(1200)
+
+    # ID writes with full, partial and empty strobes, each read back
+    identity = model.id_value(num_classes)
+    cycle = 640
+    for data, strobe in ((0x00000000, 0xF), (~identity, 0xF), (0xFFFFFFFF, 0b0001), (0x00000000, 0b0010),
+                         (0xFFFFFFFF, 0b0100), (0x00000000, 0b1000), (~identity, 0b0110), (0xFFFFFFFF, 0)):
+        issue = run.fit(WRITE, ID_ADDRESS, cycle, data, strobe)
+        cycle = run.fit(READ, ID_ADDRESS, issue + 2) + 10
+
+    # ID write and read at one edge
+    issue = run.fit(WRITE, ID_ADDRESS, cycle, 0xFFFFFFFF)
+    cycle = run.fit(READ, ID_ADDRESS, issue, exact=True) + 10
+
+    # address bits 1:0 ignored
+    for offset in (1, 2, 3):
+        issue = run.fit(WRITE, ID_ADDRESS + offset, cycle, ~identity)
+        cycle = run.fit(READ, ID_ADDRESS + offset, issue + 2) + 10
+
+    # one address bit away from ID
+    for address in ID_NEIGHBOURS:
+        cycle = run.fit(READ, address, cycle) + 10
+    cycle = run.fit(WRITE, ID_NEIGHBOURS[0], cycle, 0x5A5A5A5A) + 10
+    cycle = run.fit(WRITE, ID_NEIGHBOURS[-1], cycle, 0x5A5A5A5A) + 10
+
+    # configuration unchanged by the ID writes
+    for address in [0x00, 0x04, 0x08, 0x0C] + [0x10 + 4 * c for c in range(num_classes)]:
+        cycle = run.fit(READ, address, cycle) + 10
     return run, stream
 
 
@@ -458,10 +556,10 @@
     return "%024x" % word
 
 
-def write_case(folder, run, outputs):
+def write_case(folder, run, outputs, num_classes):
     os.makedirs(folder, exist_ok=True)
     meta = [len(run.rows), len(outputs.axi), len(outputs.early), len(outputs.loop), len(outputs.final),
-            1 if run.throughput else 0]
+            1 if run.throughput else 0, num_classes]
     write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta])
     write_lines(os.path.join(folder, "drive.hex"), ["%08x" % row for row in run.rows])
     write_lines(os.path.join(folder, "axi.hex"), [axi_line(result) for result in outputs.axi])
@@ -484,10 +582,14 @@
             continue
         rng = np.random.default_rng(SEED + number)
         run, _ = build(rng, args.classes)
+
+        # every run reads ID first after its aresetn
+        run.fit(READ, ID_ADDRESS, 0)
         outputs = run.finish(args.classes)
-        write_case(os.path.join(args.out, run.name), run, outputs)
-        print("%-12s cycles %5d  axi %3d  pd %5d  le %5d  fd %5d" % (
-            run.name, len(run.rows), len(outputs.axi), len(outputs.early), len(outputs.loop),
+        write_case(os.path.join(args.out, run.name), run, outputs, args.classes)
+        identity = sum(1 for op in run.operations if model.is_id(op.address))
+        print("%-12s cycles %5d  axi %3d  id %2d  pd %5d  le %5d  fd %5d" % (
+            run.name, len(run.rows), len(outputs.axi), identity, len(outputs.early), len(outputs.loop),
             len(outputs.final)))
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -160,6 +160,32 @@
         self.assertEqual([registers[0] for _, registers in history], [0x183018] * len(history))
         self.assertEqual(results[1].data, 0x183018)
 
+    def test_id_register(self):
+        # aresetn pulse from cycle 60 to 68
+        drive = [row(0, 0, 0)] * 8 + [row(0, 1, 0)] * 52 + [row(0, 0, 0)] * 8 + [row(0, 1, 0)] * 100
+        identity = 0x56440413
+        operations = [Operation(12, READ, 0xFC, 0, 0, 0),
+                      Operation(12, WRITE, 0xFC, 0xFFFFFFFF, 0xF, 0),
+                      Operation(22, WRITE, 0xFD, 0x00000000, 0b0101, 0),
+                      Operation(22, READ, 0xFC, 0, 0, 0),
+                      Operation(30, READ, 0xFF, 0, 0, 0),
+                      Operation(32, WRITE, 0xFC, 0, 0, 0),
+                      Operation(38, READ, 0xF8, 0, 0, 0),
+                      Operation(46, READ, 0x7C, 0, 0, 0),
+                      Operation(72, READ, 0xFC, 0, 0, 0),
+                      Operation(72, WRITE, 0xFE, 0xA9BBFBED, 0b1000, 0),
+                      Operation(82, READ, 0xFC, 0, 0, 0)]
+        results, history = model.register_file(drive, operations)
+        self.assertEqual(model.id_value(4), identity)
+        self.assertEqual(model.id_value(16), 0x56441013)
+        answers = [(result.response, result.data) for result in results if result.operation.kind == READ]
+        self.assertEqual(answers, [(model.OKAY, identity)] * 3 + [(model.SLVERR, 0)] * 2
+                         + [(model.OKAY, identity)] * 2)
+        writes = [result.response for result in results if result.operation.kind == WRITE]
+        self.assertEqual(writes, [model.SLVERR] * 4)
+        reset = model.reset_registers(model.NUM_CLASSES)
+        self.assertEqual([registers for _, registers in history], [reset] * len(history))
+
 
 if __name__ == "__main__":
     unittest.main()
