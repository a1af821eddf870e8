--- a/model/firebug_model.py
+++ b/model/firebug_model.py
@@ -135,6 +135,9 @@
             div255(span["k"] * f), div255(span["alpha"] * f), f)
 
 
+WORD_ORDER_RESET = 1
+
+
 def pixel_words(pixel, word_order):
     c, m, y, k = pixel[0], pixel[1], pixel[2], pixel[3]
     first = (m << 8) | c
@@ -198,7 +201,7 @@
 
     def hard_reset(self):
         self.err = 0
-        self.word_order = 0
+        self.word_order = WORD_ORDER_RESET
         self.tile_count = 0
         self.mask = [None] * (TILE * TILE)
         self.discard_tile()
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -184,11 +184,11 @@
     end
   end
 
-  // The metal fix changes this reset value to 1, so the flop stays a plain
-  // asynchronous-reset flop apart from the rest.
+  // Resets to 1 after the metal fix. The layout keeps its reset-to-0 flop,
+  // which stores the inverted bit between two spare inverters.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      word_order <= 1'b0;
+      word_order <= 1'b1;
     end else if (register_write && (request_address == ADDR_RASTER_CTRL)) begin
       word_order <= request_data[0];
     end
--- a/tb/firebug_tb.sv
+++ b/tb/firebug_tb.sv
@@ -51,6 +51,7 @@
   localparam logic [6:0] REG_ERR = 7'h03;
   localparam logic [6:0] REG_RASTER_CTRL = 7'h04;
   localparam logic [6:0] REG_BIST_STATUS = 7'h06;
+  localparam logic WORD_ORDER_RESET = 1'b1;
 
   // SIZES AND TIMES
   localparam int WORDS_PER_TILE = 2048;
@@ -463,7 +464,7 @@
   realtime last_output_change = 0.0;
   realtime last_raster_rise = 0.0;
   int ready_mode = READY_HIGH;
-  bit order_value = 1'b0;
+  bit order_value = WORD_ORDER_RESET;
   int order_tile = -1;
   realtime order_write_time = 0.0;
   bit order_swapped = 1'b0;
@@ -508,7 +509,7 @@
     words_since_drop = 0;
 
   always @(negedge rst_n) begin
-    order_value = 1'b0;
+    order_value = WORD_ORDER_RESET;
     order_tile = -1;
   end
 
@@ -632,13 +633,14 @@
     #(0.5);
   endtask
 
-  // The first SPI frame starts within the first core cycle after rst_n rises.
+  // The first SPI frame starts within the first core cycle after rst_n rises. With the register
+  // checks it reads RASTER_CTRL, whose reset value the metal fix changed.
   task automatic after_rst_n(input bit fresh_credits, input bit registers);
+    if (registers)
+      spi_expect(REG_RASTER_CTRL, {15'h0000, WORD_ORDER_RESET}, 16'hFFFF);
     spi_expect(REG_ID, 16'hFB01, 16'hFFFF);
-    if (registers) begin
+    if (registers)
       spi_expect(REG_ERR, 16'h0000, 16'hFFFF);
-      spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
-    end
     if (fresh_credits)
       expect_fresh_credits();
   endtask
@@ -776,7 +778,7 @@
     for (int position_index = 0; position_index < count; position_index++) begin
       logic [15:0] unused;
       fork
-        spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, unused, 32);
+        spi_frame(1'b0, REG_RASTER_CTRL, {15'h0000, !WORD_ORDER_RESET}, unused, 32);
       join_none
       if (position_index < 32) begin
         wait (spi_rises == position_index + 1);
@@ -790,7 +792,7 @@
       end
       assert_rst_n(RESET_MIN_NS);
       after_rst_n(1'b1, 1'b0);
-      spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
+      spi_expect(REG_RASTER_CTRL, {15'h0000, WORD_ORDER_RESET}, 16'hFFFF);
     end
   endtask
 
@@ -937,10 +939,10 @@
     #(RESET_MIN_NS);
     rst_n = 1'b1;
 
-    spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, data, 32);
+    spi_frame(1'b0, REG_RASTER_CTRL, {15'h0000, !WORD_ORDER_RESET}, data, 32);
     spi_frame(1'b1, REG_ID, 16'h0000, data, 32);
     check(data === 16'h0000, $sformatf("ID read %04h with the core still in reset", data));
-    spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, data, 32);
+    spi_frame(1'b0, REG_RASTER_CTRL, {15'h0000, !WORD_ORDER_RESET}, data, 32);
     check(link_credit === 1'b0 && raster_clk === 1'b0 && raster_valid === 1'b0,
           "outputs active with the core still in reset");
 
@@ -949,9 +951,9 @@
     @(posedge clk);
     #(0.5);
     after_rst_n(1'b1, 1'b1);
-    spi_write(REG_RASTER_CTRL, 16'h0001);
-    spi_expect(REG_RASTER_CTRL, 16'h0001, 16'hFFFF);
-    spi_write(REG_RASTER_CTRL, 16'h0000);
+    spi_write(REG_RASTER_CTRL, {15'h0000, !WORD_ORDER_RESET});
+    spi_expect(REG_RASTER_CTRL, {15'h0000, !WORD_ORDER_RESET}, 16'hFFFF);
+    spi_write(REG_RASTER_CTRL, {15'h0000, WORD_ORDER_RESET});
     probe_record();
   endtask
 
@@ -959,7 +961,7 @@
   // low, and the master then sends the other 12 clocks. The shifter restarts its count at the
   // release, so nothing is written.
   task automatic scenario_rst_frame_held();
-    logic [31:0] frame = {1'b0, REG_RASTER_CTRL, 8'h00, 16'h0001};
+    logic [31:0] frame = {1'b0, REG_RASTER_CTRL, 8'h00, 15'h0000, !WORD_ORDER_RESET};
     credit_epoch_open = 1'b0;
     spi_active = 1'b1;
     spi_cs_n = 1'b0;
@@ -1042,25 +1044,26 @@
   endtask
 
   // rst_n cuts a frame with spi_cs_n held low, and the clocks after its release form a whole frame.
-  // First eight frames of 40 clocks: k zeros (k = 1 to 8), a RASTER_CTRL write of 1 (its value
-  // after rst_n is 0) and zeros to the 40th clock, with rst_n low for 70 ns from 10 ns after the
+  // First eight frames of 40 clocks: k zeros (k = 1 to 8), a RASTER_CTRL write of the value that
+  // rst_n does not give and zeros to the 40th clock, with rst_n low for 70 ns from 10 ns after the
   // falling edge that follows rising edge k. Each time the 128 fresh credits come, and RASTER_CTRL
-  // must still read 0. Then a 32-clock write of 1 to RASTER_CTRL with 8'hC3 in bits 23 to 16, with
-  // rst_n low for 60 ns across its 15th rising edge: the bits from the 16th rising edge read as a
-  // read of ID, whose bit 15 is 1, so spi_miso must stay 0 through the 32nd rising edge.
+  // must still read its value after rst_n. Then a 32-clock write of that other value with 8'hC3
+  // in bits 23 to 16, with rst_n low for 60 ns across its 15th rising edge: the bits from the 16th
+  // rising edge read as a read of ID, whose bit 15 is 1, so spi_miso must stay 0 through the 32nd
+  // rising edge.
   task automatic scenario_rst_frame_rest();
-    logic [31:0] write_frame = {1'b0, REG_RASTER_CTRL, 8'h00, 16'h0001};
+    logic [31:0] write_frame = {1'b0, REG_RASTER_CTRL, 8'h00, 15'h0000, !WORD_ORDER_RESET};
     logic [39:0] bits;
     for (int k = 1; k <= 8; k++) begin
       bits = 40'({write_frame, 8'h00} >> k);
       spi_cut_frame(bits, 40, k, SPI_SLOW_HALF_NS + 10.0, 70.0);
       expect_fresh_credits();
-      spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
+      spi_expect(REG_RASTER_CTRL, {15'h0000, WORD_ORDER_RESET}, 16'hFFFF);
     end
-    bits = {8'h00, 1'b0, REG_RASTER_CTRL, 8'hC3, 16'h0001};
+    bits = {8'h00, 1'b0, REG_RASTER_CTRL, 8'hC3, 15'h0000, !WORD_ORDER_RESET};
     spi_cut_frame(bits, 32, 14, 2.0 * SPI_SLOW_HALF_NS - 30.0, 60.0);
     expect_fresh_credits();
-    spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
+    spi_expect(REG_RASTER_CTRL, {15'h0000, WORD_ORDER_RESET}, 16'hFFFF);
     spi_expect(REG_ID, 16'hFB01, 16'hFFFF);
     probe_record();
   endtask
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -8,7 +8,8 @@
     ERR_EXTENT, ERR_GROUP, ERR_MARKER, ERR_MASK_COUNT, ERR_MASK_LATE, ERR_MODE, ERR_OVERFLOW,
     ERR_TYPE, MULTIPLY, NORMAL, SCREEN, REG_BIST_STATUS, REG_CTRL, REG_ERR, REG_ID,
     REG_RASTER_CTRL, REG_STATUS, REG_TILE_COUNT, TILE, WORDS_PER_TILE, FirebugModel,
-    mask_record, mask_records_for_rows, mask_words, marker_record, raw_record, span_record)
+    mask_record, mask_records_for_rows, mask_words, marker_record, pixel_words, raw_record,
+    span_record)
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
 HEADER = "// generated by tests/gen_cases.py, rerun with: python3 tests/gen_cases.py"
@@ -740,7 +741,7 @@
     case.spi_read(REG_CTRL)
     case.spi_read(REG_STATUS, STATUS_CLEAR_DONE, 0x003F, "idle after the clear pass")
     case.spi_read(REG_ERR)
-    case.spi_read(REG_RASTER_CTRL, 0, comment="word_order resets to 0")
+    case.spi_read(REG_RASTER_CTRL, 1, comment="word_order resets to 1")
     case.spi_read(REG_TILE_COUNT)
     case.spi_read(REG_BIST_STATUS, 0, comment="no BIST in func mode")
     for address in (0x07, 0x08, 0x10, 0x55, 0x7F):
@@ -1022,6 +1023,36 @@
                   comment="rst_n in mid-frame with spi_cs_n held low")
     case.scenario(SCENARIO_RST_FRAME_REST, hard_reset=True,
                   comment="rst_n in mid-frame, and the clocks after it form a frame")
+
+    # Word order after rst_n
+    # The bench reads RASTER_CTRL in the first frame after each rst_n. Every row paints C, M, Y
+    # and K with different values, so that the two word orders give different words.
+    case.ready(READY_HIGH)
+    case.credits(128)
+    spans = [span_record(row, 0, 31, key=row, c=0x10 + row, m=0x20 + row, y=0x30 + row,
+                         k=0x40 + row, alpha=255) for row in range(4)]
+
+    def tile(comment, order):
+        first = len(case.model.words)
+        case.records(chunked(list(spans), [len(spans)]), comment)
+        case.wait_words()
+        words = case.model.words[first:]
+        backdrop = case.model.tiles[-1]
+        assert words == [word for pixel in backdrop for word in pixel_words(pixel, order)]
+        assert words != [word for pixel in backdrop for word in pixel_words(pixel, 1 - order)]
+
+    tile("no write since rst_n: K and Y in word A", 1)
+    case.spi_write(REG_RASTER_CTRL, 0)
+    case.spi_read(REG_RASTER_CTRL, 0, comment="0 written and read back")
+    tile("word_order 0: M and C in word A", 0)
+    case.spi_write(REG_RASTER_CTRL, 1)
+    case.spi_read(REG_RASTER_CTRL, 1, comment="1 written and read back")
+    tile("word_order 1", 1)
+    case.spi_write(REG_RASTER_CTRL, 0)
+    case.reset(RESET_RST_N, "rst_n after a write of 0")
+    case.credits(128)
+    tile("no write since rst_n", 1)
+    case.check_err(0)
     case.write()
 
 
--- a/tests/unit/tb_spi_regs.sv
+++ b/tests/unit/tb_spi_regs.sv
@@ -129,7 +129,7 @@
     check_register(7'h00, 16'hfb01, "ID after reset");
 
     fork
-      frame(1'b0, 7'h04, 16'h0001, value);
+      frame(1'b0, 7'h04, 16'h0000, value);
       begin
         #(1234.0);
         rst_n = 1'b0;
@@ -137,11 +137,11 @@
         rst_n = 1'b1;
       end
     join
-    if (word_order !== 1'b0) begin
+    if (word_order !== 1'b1) begin
       fail("write cut by reset took effect");
     end
     check_register(7'h00, 16'hfb01, "ID after reset in mid-frame");
-    check_register(7'h04, 16'h0000, "RASTER_CTRL after reset");
+    check_register(7'h04, 16'h0001, "RASTER_CTRL after reset");
 
     // RASTER_CTRL
     write_register(7'h04, 16'hfffe);
