diff --git a/rtl/dpsd_core.sv b/rtl/dpsd_core.sv
index 5061b84..2a7cd3f 100644
--- a/rtl/dpsd_core.sv
+++ b/rtl/dpsd_core.sv
@@ -767,7 +767,8 @@ module dpsd_core
         .sums_block        (sums_block),
         .sums_epoch        (sums_epoch),
         .sums_values       (sums_values),
-        .alarm_in          (alarm_level),
+        // while spare_e is high the pin is held low, and reports keep the engine's alarm
+        .alarm_in          (alarm_level & ~spare_e_sync),
         .bist_status_in    (bist_passed),
         .tx_d              (host_tx_d),
         .tx_frame          (host_tx_frame),
