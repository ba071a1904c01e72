diff -ruN a/model/router_model.py b/model/router_model.py
--- a/model/router_model.py
+++ b/model/router_model.py
@@ -57,6 +57,8 @@
 BASE = Geometry(AXON_ENTRIES, POPULATION_ENTRIES, SPARSE_WORDS)
 LARGE = Geometry(2 * AXON_ENTRIES, 2 * POPULATION_ENTRIES, 2 * SPARSE_WORDS)
 
+OUT_DEPTH = 9
+
 COUNTER_NAMES = ("ADMITTED", "ISSUED", "AGE_DROPS", "WAIT_DROPS", "UNROUTED_DROPS")
 COUNTER_MAX = 0xFFFFFFFF
 
@@ -166,6 +168,7 @@
     key_prefix: int = 0
     wait: int = 0x0010
     age: int = 0
+    core_disable: int = 0
 
 
 @dataclass(frozen=True)
@@ -197,6 +200,10 @@
     outcomes: list
 
 
+class RouterStalled(Exception):
+    pass
+
+
 # Admission
 
 def is_two_ages_behind(packet_age_value, current_age):
@@ -249,14 +256,27 @@
     return port, [core_entry(packet, target) for target in population_targets(tables, population)]
 
 
+# Core disable
+
+def is_disabled(registers, port):
+    return port in CORE_PORTS and bool(registers.core_disable >> port & 1)
+
+
 # Routing of a packet list
 
-def route(tables, registers, packets):
+def route(tables, registers, packets, stuck=None):
     """Route (input port, packet) pairs with every output ready and no age change.
 
     Order groups are numbered from 0 in the order of the list, one for each
     population of an admitted packet and one for each default-route packet.
+
+    stuck maps a core port to the number of entries that its queue took before
+    the core stopped draining. Its later entries wait, and are dropped once its
+    CORE_DISABLE bit is set. Without that bit the router stops, and
+    RouterStalled is raised. Which of the core's entries were in the queue
+    depends on timing, so the model takes the first ones in its own order.
     """
+    room = dict(stuck or {})
     counters = Counters()
     entries = []
     outcomes = []
@@ -292,13 +312,21 @@
             outcomes.append("count_zero")
             continue
 
-        # Expand every population
+        # Expand every population, dropping entries for disabled cores
         for offset in range(count):
             population = tables.population[(pointer + offset) % tables.geometry.population_entries]
             target_port, data_list = expand_population(tables, population, admitted)
             for data in data_list:
+                full = room.get(target_port) == 0
+                if target_port in room and not full:
+                    room[target_port] -= 1
+                elif is_disabled(registers, target_port):
+                    counters.bump("wait_drops")
+                    continue
+                elif full:
+                    raise RouterStalled(f"{PORT_NAMES[target_port]} never drains")
                 entries.append(Entry(target_port, group, data))
-            counters.bump("issued", len(data_list))
+                counters.bump("issued")
             group += 1
         outcomes.append("routed")
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,9 @@
 
 from router_model import (
     LARGE,
+    OUT_DEPTH,
     Registers,
+    RouterStalled,
     Tables,
     axon_entry,
     axon_fields,
@@ -18,9 +20,9 @@
 failures = 0
 
 
-def check(name, tables, registers, packets, expected_entries, expected_counters):
+def check(name, tables, registers, packets, expected_entries, expected_counters, stuck=None):
     global failures
-    result = route(tables, registers, packets)
+    result = route(tables, registers, packets, stuck)
     got_entries = [(e.port, e.group, e.data) for e in result.entries]
     got_counters = result.counters.as_list()
     if got_entries == expected_entries and got_counters == expected_counters:
@@ -142,6 +144,66 @@
     [3, 3, 0, 0, 0],
 )
 
+# Drop walker entries for disabled cores
+# Populations 10 to 13 aim at core2 twice, core3 and link_e, so that both
+# walkers hold work for core2.
+print("core disable")
+tables = Tables()
+tables.axon[0x012] = axon_entry(0x0AB, 10, 4)
+tables.population[10] = strided_population(2, 0x0100, 0x0001, 6)
+tables.population[11] = strided_population(2, 0x0200, 0x0002, 6)
+tables.population[12] = strided_population(3, 0x0300, 0x0000, 2)
+tables.population[13] = strided_population(6, 0x0000, 0x0000, 3)
+core2_entries = [(2, 0, 0x000100AC12 + (k << 16)) for k in range(6)]
+core2_entries += [(2, 1, 0x000200AC12 + (k << 17)) for k in range(6)]
+other_entries = [(3, 2, 0x000300AC12), (3, 2, 0x000300AC12), (6, 3, 0x005542AC12)]
+hit = (0, 0x005542AC12)
+miss = (4, 0x0000000000)
+check(
+    "core0 hit, no core disabled",
+    tables,
+    Registers(key_prefix=0x155),
+    [hit],
+    core2_entries + other_entries,
+    [1, 15, 0, 0, 0],
+)
+check(
+    "core0 hit, core2 disabled",
+    tables,
+    Registers(key_prefix=0x155, core_disable=0b0100),
+    [hit],
+    other_entries,
+    [1, 3, 0, 12, 0],
+)
+check(
+    "core0 hit and link_n miss, every core disabled",
+    tables,
+    Registers(key_prefix=0x155, core_disable=0b1111),
+    [hit, miss],
+    [(6, 3, 0x005542AC12), (5, 4, 0x0000000000)],
+    [2, 2, 0, 14, 0],
+)
+
+# Free both walkers from a core that never drains
+# Core2's queue took OUT_DEPTH entries and both walkers wait with the rest of
+# their populations, so setting the mask drops exactly 12 - OUT_DEPTH of them.
+print("stuck core")
+check(
+    f"core2 stuck after {OUT_DEPTH} entries, then disabled",
+    tables,
+    Registers(key_prefix=0x155, core_disable=0b0100),
+    [hit],
+    core2_entries[:OUT_DEPTH] + other_entries,
+    [1, OUT_DEPTH + 3, 0, 12 - OUT_DEPTH, 0],
+    stuck={2: OUT_DEPTH},
+)
+try:
+    route(tables, Registers(key_prefix=0x155), [hit], {2: OUT_DEPTH})
+    failures += 1
+    print("FAIL core2 stuck and enabled: the router did not stop")
+except RouterStalled:
+    print("PASS core2 stuck and enabled stops the router")
+
 # Pack the derivative's fields: tag [30:20] against key bits [21:11], pointer [19:8]
 print("large-table fields")
 check_value("large axon entry", axon_entry(0x5AB, 0xFFF, 2, geometry=LARGE), 0xDABFFF02)
