diff -ruN a/model/router_model.py b/model/router_model.py
--- a/model/router_model.py
+++ b/model/router_model.py
@@ -169,6 +169,8 @@
     wait: int = 0x0010
     age: int = 0
     core_disable: int = 0
+    enable: int = 0
+    age_check_off: int = 0
 
 
 @dataclass(frozen=True)
@@ -204,17 +206,29 @@
     pass
 
 
+# Register CONTROL
+# Bits above 1 are ignored on a write and read 0.
+
+def write_control(registers, value):
+    registers.enable = value & 1
+    registers.age_check_off = value >> 1 & 1
+
+
+def read_control(registers):
+    return registers.age_check_off << 1 | registers.enable
+
+
 # Admission
 
 def is_two_ages_behind(packet_age_value, current_age):
     return (current_age - packet_age_value) % 4 >= 2
 
 
-def admit(port, packet, current_age):
+def admit(port, packet, current_age, age_check_off=0):
     """Return the admitted packet, or None when it is dropped for age."""
     if port in CORE_PORTS:
         return with_age(packet, current_age)
-    if is_two_ages_behind(packet_age(packet), current_age):
+    if not age_check_off and is_two_ages_behind(packet_age(packet), current_age):
         return None
     return packet
 
@@ -269,6 +283,8 @@
 
     Order groups are numbered from 0 in the order of the list, one for each
     population of an admitted packet and one for each default-route packet.
+    CONTROL.enable gates only the input ports, so every listed packet is taken
+    whatever its value.
 
     stuck maps a core port to the number of entries that its queue took before
     the core stopped draining. Its later entries wait, and are dropped once its
@@ -286,7 +302,7 @@
     for port, packet in packets:
 
         # Admit or drop for age
-        admitted = admit(port, packet, current_age)
+        admitted = admit(port, packet, current_age, registers.age_check_off)
         if admitted is None:
             counters.bump("age_drops")
             outcomes.append("age_drop")
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,9 +12,11 @@
     axon_entry,
     axon_fields,
     make_key,
+    read_control,
     route,
     sparse_population,
     strided_population,
+    write_control,
 )
 
 failures = 0
@@ -204,6 +206,62 @@
 except RouterStalled:
     print("PASS core2 stuck and enabled stops the router")
 
+# Read CONTROL back after reset and after each write
+print("age check off")
+registers = Registers()
+check_value("CONTROL after reset", read_control(registers), 0x0)
+for value in (0x0, 0x1, 0x2, 0x3, 0xFFFFFFFC, 0xFFFFFFFE):
+    write_control(registers, value)
+    check_value(f"CONTROL after writing {value:#x}", read_control(registers), value & 0x3)
+
+# Admit link packets two and three ages behind only while the check is off
+# The axon entry routes key 0x012 to link_e, so an admitted packet comes out
+# unchanged and a dropped one not at all.
+tables = Tables()
+tables.axon[0x012] = axon_entry(0x0AB, 20, 1)
+tables.population[20] = strided_population(6, 0x0000, 0x0000, 1)
+behind_two = (4, 0x005542AC12)
+behind_three = (7, 0x035542AC12)
+check(
+    "link_n and link_w two and three ages behind, check on",
+    tables,
+    Registers(key_prefix=0x155, age=2),
+    [behind_two, behind_three],
+    [],
+    [0, 0, 2, 0, 0],
+)
+check(
+    "link_n and link_w two and three ages behind, check off",
+    tables,
+    Registers(key_prefix=0x155, age=2, age_check_off=1),
+    [behind_two, behind_three],
+    [(6, 0, 0x005542AC12), (6, 1, 0x035542AC12)],
+    [2, 2, 0, 0, 0],
+)
+
+# Keep the one-age rule and the core stamping with the check off
+for age_check_off in (0, 1):
+    check(
+        f"link_s one age behind and core1 aged 0, age_check_off {age_check_off}",
+        tables,
+        Registers(key_prefix=0x155, age=2, age_check_off=age_check_off),
+        [(5, 0x015542AC12), (1, 0x005542AC12)],
+        [(6, 0, 0x015542AC12), (6, 1, 0x025542AC12)],
+        [2, 2, 0, 0, 0],
+    )
+
+# Leave CORE_DISABLE working with the check off
+tables.population[21] = strided_population(1, 0x0040, 0x0001, 2)
+tables.axon[0x012] = axon_entry(0x0AB, 20, 2)
+check(
+    "link_n three ages behind to core1 and link_e, core1 disabled, check off",
+    tables,
+    Registers(key_prefix=0x155, age=3, core_disable=0b0010, age_check_off=1),
+    [(4, 0x005542AC12)],
+    [(6, 0, 0x005542AC12)],
+    [1, 1, 0, 2, 0],
+)
+
 # Pack the derivative's fields: tag [30:20] against key bits [21:11], pointer [19:8]
 print("large-table fields")
 check_value("large axon entry", axon_entry(0x5AB, 0xFFF, 2, geometry=LARGE), 0xDABFFF02)
