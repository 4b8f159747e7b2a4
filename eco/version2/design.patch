--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,7 @@
 =========  ====================  ======  ===========  ===================================================
 Offset     Name                  Access  Reset        Fields
 =========  ====================  ======  ===========  ===================================================
-``0x000``  ``ID``                RO      0x4252_5801  block identifier, "BRX" and version 1
+``0x000``  ``ID``                RO      0x4252_5802  block identifier, "BRX" and version 2
 ``0x004``  ``CONTROL``           RW      0x0000_0002  [0] ``ENABLE``, [1] ``WINDOW_ALWAYS``
 ``0x008``  ``DETECT_THRESHOLD``  RW      0x0000_0800  [15:0] peak threshold on the correlator magnitude
 ``0x00C``  ``SYNC_WORD_LO``      RW      0x2728_95B0  sync word bits 31:0
--- a/rtl/brx_pkg.sv
+++ b/rtl/brx_pkg.sv
@@ -13,7 +13,7 @@
   parameter int PREAMBLE_PERIODS = 8;
 
   // Register reset values
-  parameter logic [31:0] ID_VALUE = 32'h4252_5801;
+  parameter logic [31:0] ID_VALUE = 32'h4252_5802;
   parameter logic [31:0] CONTROL_RESET = 32'h0000_0002;
   parameter logic [15:0] DETECT_THRESHOLD_RESET = 16'h0800;
   parameter logic [63:0] SYNC_WORD_RESET = 64'h0347_76C7_2728_95B0;
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -1245,7 +1245,7 @@
   logic [11:0] register_address [REGISTER_COUNT] = '{ADDR_ID, ADDR_CONTROL, ADDR_DETECT_THRESHOLD, ADDR_SYNC_WORD_LO,
       ADDR_SYNC_WORD_HI, ADDR_SYNC_CONFIG, ADDR_FRAME_LENGTH, ADDR_WINDOW_START, ADDR_WINDOW_LENGTH, ADDR_STATUS,
       ADDR_BURSTS_DELIVERED, ADDR_BURSTS_ABANDONED, ADDR_BURSTS_DROPPED, ADDR_PEAKS_DETECTED};
-  logic [31:0] register_reset [REGISTER_COUNT] = '{32'h4252_5801, 32'h0000_0002, 32'h0000_0800, 32'h2728_95B0,
+  logic [31:0] register_reset [REGISTER_COUNT] = '{32'h4252_5802, 32'h0000_0002, 32'h0000_0800, 32'h2728_95B0,
       32'h0347_76C7, 32'h0140_0004, 32'h0000_0010, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
   logic [31:0] register_mask [REGISTER_COUNT] = '{32'h0, 32'h0000_0003, 32'h0000_FFFF, 32'hFFFF_FFFF,
       32'hFFFF_FFFF, 32'h0FFF_003F, 32'h0000_0FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
@@ -1282,7 +1282,7 @@
     ahb_add(1'b0, ADDR_ID, '0);
     ahb_go(1'b1);
     if (op_read[1] !== 32'hA5C3_0F01) fail($sformatf("write in the first cycle after hresetn is lost: WINDOW_START reads 0x%08h", op_read[1]));
-    if (op_read[2] !== 32'h4252_5801) fail($sformatf("ID reads 0x%08h", op_read[2]));
+    if (op_read[2] !== 32'h4252_5802) fail($sformatf("ID reads 0x%08h", op_read[2]));
     note("write in the first cycle after hresetn, read back in the next");
 
     // Reset values, the first read in the first cycle out of reset
