--- a/rtl/cre_pkg.sv
+++ b/rtl/cre_pkg.sv
@@ -5,8 +5,8 @@
   localparam int NQP = NCAND / 2;
   localparam int NSLICE = 6;
 
-  // revision: 0 base, 1 ECO
-  localparam int REVISION = 1;
+  // revision: 0 base, 1 ECO, 2 metal
+  localparam int REVISION = 2;
 
   // scan chains, from the first synthesis
   localparam int NCHAIN_S = 4;
--- a/rtl/cre_regs.sv
+++ b/rtl/cre_regs.sv
@@ -2,6 +2,8 @@
 // taken at a time. A write acts at the clk_lite edge after it is accepted; a
 // read samples its register two clk_lite edges after it is accepted, so a
 // read of CAND_SET accepted with a write to it returns the written value.
+// A read or write of a word outside the map, and a write whose wstrb is not
+// 0xF, is answered SLVERR and has no effect.
 // Writes reach the clk logic as toggles that become one-cycle strobes.
 // Counters are read through the slices' narrow readout: the edge that accepts
 // a read sets stat_sel to the counter's kind, every slice registers it and
@@ -84,11 +86,20 @@
     return SEL_BINS;
   endfunction
 
+  // words of the register map; any other word is answered with SLVERR
+  function automatic logic mapped(input logic [9:0] word);
+    return (word <= A_PARAMS)
+         | (word >= A_CAND_SET && word <= A_PICTURES)
+         | (word >= A_COUNTERS && word < A_COUNTERS + 10'(4 * NSLICE))
+         | (word >= A_TILES && word < A_TILES + 10'(NSLICE));
+  endfunction
+
   // write address and data
   logic        aw_full_q;
   logic        awready_q;
   logic        aw_set_q;
   logic        aw_control_q;
+  logic        aw_bad_q;
   logic        w_full_q;
   logic        wready_q;
   logic [12:0] w_data_q;
@@ -129,6 +140,7 @@
     if (aw_take) begin
       aw_set_q <= (s_axil_awaddr[11:2] == A_CAND_SET);
       aw_control_q <= (s_axil_awaddr[11:2] == A_CONTROL);
+      aw_bad_q <= ~mapped(s_axil_awaddr[11:2]);
     end
     if (w_take) begin
       w_data_q <= s_axil_wdata[12:0];
@@ -231,15 +243,26 @@
     endcase
   end
 
+  // error responses, in bit 1 of bresp and rresp
+  logic bresp_error_q;
+  logic rresp_error_q;
+
+  // No aw, w or ar is taken while its response is pending, so the flags hold under bvalid and rvalid.
+  // The flags have no reset, so the next valid gates them to keep the responses known after reset.
+  always_ff @(posedge clk_lite) begin
+    bresp_error_q <= bvalid_next & (aw_bad_q | ~w_whole_q);
+    rresp_error_q <= rvalid_next & ~mapped(ar_word_q);
+  end
+
   // pins; the ready and response valid registers cannot be cleared while
   // clk_lite is stopped in reset, so the lite reset also forces them low at
   // the pins
   assign s_axil_awready = awready_q & rst_lite_n;
   assign s_axil_wready = wready_q & rst_lite_n;
   assign s_axil_arready = arready_q & rst_lite_n;
-  assign s_axil_bresp = 2'b00;
+  assign s_axil_bresp = {bresp_error_q, 1'b0};
   assign s_axil_bvalid = bvalid_q & rst_lite_n;
-  assign s_axil_rresp = 2'b00;
+  assign s_axil_rresp = {rresp_error_q, 1'b0};
   assign s_axil_rvalid = rvalid_q & rst_lite_n;
   assign s_axil_rdata = rdata_q;
 
--- a/tb/cre_tb_pkg.sv
+++ b/tb/cre_tb_pkg.sv
@@ -92,4 +92,25 @@
     return (state % 100) < percent;
   endfunction
 
+  // AXI4-Lite responses. From the metal revision on, a read or write of a
+  // word outside the register map and a write whose wstrb is not 0xF get
+  // SLVERR.
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
+  function automatic bit lite_mapped(logic [11:0] address);
+    int word;
+    word = int'({address[11:2], 2'b00});
+    return word <= 'h004 || (word >= 'h010 && word <= 'h020)
+           || (word >= 'h040 && word < 'h040 + 16 * cre_pkg::NSLICE)
+           || (word >= 'h0A0 && word < 'h0A0 + 4 * cre_pkg::NSLICE);
+  endfunction
+
+  function automatic logic [1:0] lite_response(logic [11:0] address, logic [3:0] strobe, bit write);
+    if (cre_pkg::REVISION < 2) begin
+      return OKAY;
+    end
+    return !lite_mapped(address) || (write && strobe != 4'hF) ? SLVERR : OKAY;
+  endfunction
+
 endpackage
--- a/tb/cre_tb_axil_master.sv
+++ b/tb/cre_tb_axil_master.sv
@@ -103,6 +103,8 @@
   int read_epoch = 0;
   int held_transfers = 0;
   int lost_transfers = 0;
+  logic [1:0] write_response = 0;
+  logic [1:0] read_response = 0;
 
   // engine state
   channel_state_t write_state = IDLE;
@@ -194,8 +196,10 @@
 
     // write channel
     if (write_state == RESPONSE && snap_bvalid === 1'b1 && bready) begin
-      assert (snap_bresp === 2'b00)
-        else fail($sformatf("write to 0x%03h answered with bresp %b", write_address, snap_bresp));
+      assert (snap_bresp === lite_response(write_address, write_strobe, 1))
+        else fail($sformatf("write to 0x%03h with wstrb 0x%h answered with bresp %b, expected %b", write_address,
+                            write_strobe, snap_bresp, lite_response(write_address, write_strobe, 1)));
+      write_response = snap_bresp;
       finish_write(1);
     end
     if (write_state == ADDRESS) begin
@@ -221,11 +225,13 @@
 
     // read channel
     if (read_state == RESPONSE && snap_rvalid === 1'b1 && rready) begin
-      assert (snap_rresp === 2'b00)
-        else fail($sformatf("read of 0x%03h answered with rresp %b", read_address, snap_rresp));
+      assert (snap_rresp === lite_response(read_address, 4'hF, 0))
+        else fail($sformatf("read of 0x%03h answered with rresp %b, expected %b", read_address, snap_rresp,
+                            lite_response(read_address, 4'hF, 0)));
       assert (!$isunknown(snap_rdata))
         else fail($sformatf("read of 0x%03h returned unknown bits %h", read_address, snap_rdata));
       read_data = snap_rdata;
+      read_response = snap_rresp;
       finish_read(1);
     end
     if (read_state == ADDRESS && arvalid && snap_arready === 1'b1) begin
--- a/tb/cre_tb.sv
+++ b/tb/cre_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4352_4531;
   localparam logic [31:0] CAND_RESET = 32'h0000_0A09;
   localparam logic [31:0] CAND_MASK = 32'h0000_1FFF;
+  localparam logic [31:0] PARAMS_METAL = {8'h00, 8'd2, 8'(NSLICE), 8'(NCAND)};
 
   function automatic logic [11:0] addr_bins(int slice);
     return 12'(12'h040 + 16 * slice);
@@ -523,6 +524,20 @@
     else fail($sformatf("lite_valid_quiet: an AXI4-Lite response valid changed where lite_clk can sample it, b r now %b",
                         lite_response_valids));
 
+  // The slave takes no address or data while the response of its channel is
+  // pending, so the flags behind bresp and rresp cannot change under a valid.
+  lite_response_pending: assert property (@(negedge clk) disable iff (!first_reset_done || in_reset_window)
+      !(s_axil_bvalid === 1'b1 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0))
+      && !(s_axil_rvalid === 1'b1 && s_axil_arready !== 1'b0))
+    else fail($sformatf("lite_response_pending: bvalid %b with awready %b wready %b, or rvalid %b with arready %b",
+                        s_axil_bvalid, s_axil_awready, s_axil_wready, s_axil_rvalid, s_axil_arready));
+
+  lite_response_steady: assert property (@(negedge clk) disable iff (!first_reset_done || in_reset_window)
+      !($past(s_axil_bvalid) === 1'b1 && s_axil_bvalid === 1'b1 && s_axil_bresp !== $past(s_axil_bresp))
+      && !($past(s_axil_rvalid) === 1'b1 && s_axil_rvalid === 1'b1 && s_axil_rresp !== $past(s_axil_rresp)))
+    else fail($sformatf("lite_response_steady: bresp %b or rresp %b changed while its valid stayed high",
+                        s_axil_bresp, s_axil_rresp));
+
   // Register reads at the pins. A read is accepted at the clk edge E where
   // lite_clk rises with arvalid and arready high, and rvalid must rise at the
   // second lite_clk edge after it. The monitor keeps E of the last read, and
@@ -1409,9 +1424,143 @@
                    rvalid_checks, busy_checks));
   endtask
 
+  // Response table of the metal revision. Every mapped register is written
+  // and read, and so are words outside the map, with writes of partial
+  // strobes to both. Writes and reads go as two streams at once, and each
+  // access is offered at the first drive point after the response of the one
+  // before it on its channel, which is as close as this master follows.
+  // A write answered SLVERR must have been ignored: CAND_SET keeps its value
+  // and, while a case runs, a counter clear taken by mistake shows in the
+  // counts at its end. CONTROL is written with 0, which clears nothing.
+  int table_writes = 0;
+  int table_reads = 0;
+
+  task automatic table_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                             input logic [1:0] response, input string when);
+    bit done;
+    u_lite.write(address, data, strobe, done);
+    if (!done || u_lite.write_response !== response) begin
+      fail($sformatf("write of %h with wstrb 0x%h to 0x%03h %s: response %b, expected %b", data, strobe, address,
+                     when, u_lite.write_response, response));
+    end
+    table_writes++;
+  endtask
+
+  task automatic table_read(input logic [11:0] address, input logic [1:0] response, input bit known,
+                            input logic [31:0] expected, input string when);
+    logic [31:0] data;
+    bit done;
+    u_lite.read(address, data, done);
+    if (!done || u_lite.read_response !== response) begin
+      fail($sformatf("read of 0x%03h %s: response %b, expected %b", address, when, u_lite.read_response,
+                     response));
+    end
+    if (known && data !== expected) begin
+      fail($sformatf("read of 0x%03h %s returned %h, expected %h", address, when, data, expected));
+    end
+    table_reads++;
+  endtask
+
+  task automatic response_table(input string when, input int take_tries);
+    logic [11:0] mapped [$];
+    logic [11:0] unmapped [$];
+    logic [3:0] strobes [$];
+    logic [31:0] set_value;
+    logic [31:0] other_value;
+    mapped = '{ADDR_ID, ADDR_PARAMS, ADDR_CAND_SET, ADDR_CAND_ACTIVE, ADDR_STATUS, ADDR_CONTROL, ADDR_PICTURES};
+    for (int k = 0; k < NSLICE; k++) begin
+      mapped.push_back(addr_bins(k));
+      mapped.push_back(addr_span(k));
+      mapped.push_back(addr_stalls(k));
+      mapped.push_back(addr_holds(k));
+      mapped.push_back(addr_tiles(k));
+    end
+    unmapped = '{12'h008, 12'h00C, 12'h024, 12'h03C, 12'h0B8, 12'h0BC, 12'h100, 12'h410, 12'h840, 12'hFFC};
+    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE, 4'h8};
+    reg_read(ADDR_CAND_SET, set_value);
+    other_value = ~set_value & CAND_MASK;
+    table_writes = 0;
+    table_reads = 0;
+
+    fork
+      begin
+        foreach (mapped[i]) begin
+          table_write(mapped[i], mapped[i] == ADDR_CAND_SET ? set_value : mapped[i] == ADDR_CONTROL ? 0 : '1, 4'hF,
+                      OKAY, when);
+        end
+        foreach (unmapped[i]) begin
+          table_write(unmapped[i], '1, 4'hF, SLVERR, when);
+        end
+        foreach (strobes[i]) begin
+          table_write(ADDR_CAND_SET, other_value, strobes[i], SLVERR, when);
+          table_write(unmapped[i], '1, strobes[i], SLVERR, when);
+        end
+        table_write(ADDR_CONTROL, 32'h3, 4'h1, SLVERR, when);
+        table_write(ADDR_CONTROL, 32'h3, 4'h7, SLVERR, when);
+      end
+      begin
+        foreach (mapped[i]) begin
+          case (mapped[i])
+            ADDR_ID: table_read(mapped[i], OKAY, 1, ID_VALUE, when);
+            ADDR_PARAMS: table_read(mapped[i], OKAY, 1, PARAMS_METAL, when);
+            ADDR_CAND_SET: table_read(mapped[i], OKAY, 1, set_value, when);
+            ADDR_CONTROL: table_read(mapped[i], OKAY, 1, 0, when);
+            default: table_read(mapped[i], OKAY, 0, 0, when);
+          endcase
+        end
+        foreach (unmapped[i]) begin
+          table_read(unmapped[i], SLVERR, 1, 0, when);
+        end
+      end
+    join
+
+    // ignored writes left no trace
+    expect_reg(ADDR_CAND_SET, set_value, $sformatf("CAND_SET after the response table %s", when));
+    foreach (unmapped[i]) begin
+      table_read(unmapped[i], SLVERR, 1, 0, when);
+    end
+    expect_reg(ADDR_PARAMS, PARAMS_METAL, $sformatf("PARAMS after the response table %s", when));
+    note($sformatf("response table %s: %0d writes and %0d reads answered as expected", when, table_writes,
+                   table_reads));
+
+    // the full write of CAND_SET is a set write like any other
+    set_waiting = set_value;
+    set_pending = 1;
+    wait_set_taken(take_tries);
+  endtask
+
+  // The table while every slice takes bins, with AXI4-Lite responses held
+  // and channels skewed at random
+  task automatic response_table_in_traffic();
+    int ready_percent;
+    int skew_percent;
+    int beats;
+    beats = 0;
+    for (int k = 0; k < NSLICE; k++) begin
+      beats += bin_sent[k];
+    end
+    if (inputs_done() || !source_run) begin
+      fail("the bin streams ended before the response table while they run");
+    end
+    ready_percent = lite_ready_percent;
+    skew_percent = lite_skew_percent;
+    lite_ready_percent = 50;
+    lite_skew_percent = 50;
+    response_table("while the bins stream", 4000);
+    lite_ready_percent = ready_percent;
+    lite_skew_percent = skew_percent;
+    for (int k = 0; k < NSLICE; k++) begin
+      beats -= bin_sent[k];
+    end
+    if (inputs_done() || beats == 0) begin
+      fail("the bin streams did not run through the response table");
+    end
+  endtask
+
   task automatic run_counters();
     start_traffic();
     read_while_counting();
+    response_table_in_traffic();
     finish_case(0);
 
     // a clear with a partial strobe is ignored
@@ -1449,10 +1598,13 @@
     // identity and reset values
     check_reset_registers("after reset");
     reg_read(ADDR_PARAMS, data);
-    if (data[7:0] != 8'(NCAND) || data[15:8] != 8'(NSLICE) || data[23:16] > 1 || data[31:24] != 0) begin
-      fail($sformatf("PARAMS %h", data));
+    if (data !== PARAMS_METAL) begin
+      fail($sformatf("PARAMS %h, expected %h with REVISION 2", data, PARAMS_METAL));
     end
 
+    // every response, with the accesses back to back
+    response_table("back to back", 16);
+
     // unmapped addresses read 0 and ignore writes
     unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h030, 12'h03C, 12'h0B8, 12'h0BC, 12'h0C0,
                  12'h0FC, 12'h100, 12'h110, 12'h210, 12'h410, 12'h810, 12'h818, 12'hFF0, 12'hFFC};
@@ -1621,14 +1773,29 @@
   // from the lite_clk edge two clk cycles after base, and rst_n falls in
   // each of the sixteen cycles that follow base, so over both phases of
   // clk_lite, before, at and after the edge that takes the transfer, and
-  // while its response or its strobe into clk is in flight.
+  // while its response or its strobe into clk is in flight. Kinds 3 to 9
+  // are the rows of the response table; a transfer held through the reset
+  // is taken in the first lite_clk cycle after it.
+  localparam int RESET_KINDS = 10;
+  localparam logic [11:0] RESET_UNMAPPED = 12'h0B8;
+  localparam logic [1:0] RESET_RESPONSE [RESET_KINDS] = '{OKAY, OKAY, OKAY, SLVERR, SLVERR, SLVERR, SLVERR, OKAY,
+                                                         OKAY, OKAY};
+  int first_cycle_transfers [RESET_KINDS] = '{default: 0};
+
+  function automatic bit reset_kind_reads(int kind);
+    return kind == 1 || kind == 3 || kind == 8 || kind == 9;
+  endfunction
+
   task automatic reset_during_transfer(input int kind, input int offset);
     logic [31:0] value;
     logic [31:0] data;
     logic [31:0] expected;
     logic [31:0] status;
+    logic [1:0] response;
     bit done;
+    bit answered;
     int base;
+    int held;
     value = seed_for(1000 + resets_done) & CAND_MASK;
     if (value == CAND_RESET) begin
       value = 32'h0000_1FFE;
@@ -1636,12 +1803,20 @@
     @(posedge lite_clk);
     @(negedge clk);
     base = cycle;
+    held = u_lite.held_transfers;
     fork
       begin
         case (kind)
           0: u_lite.write(ADDR_CAND_SET, value, 4'hF, done);
           1: u_lite.read(ADDR_STATUS, data, done);
-          default: u_lite.write(ADDR_CONTROL, 32'h1, 4'hF, done);
+          2: u_lite.write(ADDR_CONTROL, 32'h1, 4'hF, done);
+          3: u_lite.read(RESET_UNMAPPED, data, done);
+          4: u_lite.write(RESET_UNMAPPED, 32'hFFFF_FFFF, 4'hF, done);
+          5: u_lite.write(ADDR_CAND_SET, value, 4'h7, done);
+          6: u_lite.write(RESET_UNMAPPED, 32'hFFFF_FFFF, 4'h3, done);
+          7: u_lite.write(ADDR_PARAMS, 32'h0, 4'hF, done);
+          8: u_lite.read(ADDR_CONTROL, data, done);
+          default: u_lite.read(ADDR_PARAMS, data, done);
         endcase
       end
       begin
@@ -1655,6 +1830,30 @@
     wait_reset_over();
     resets_done++;
 
+    // response of a transfer answered after the reset
+    answered = done && (reset_kind_reads(kind) ? u_lite.read_epoch : u_lite.write_epoch) == u_lite.epoch;
+    response = reset_kind_reads(kind) ? u_lite.read_response : u_lite.write_response;
+    if (answered && response !== RESET_RESPONSE[kind]) begin
+      fail($sformatf("transfer of kind %0d around a reset at offset %0d: response %b, expected %b", kind, offset,
+                     response, RESET_RESPONSE[kind]));
+    end
+    if (u_lite.held_transfers != held) begin
+      first_cycle_transfers[kind]++;
+    end
+    if (answered && (kind == 3 || kind == 8) && data !== 0) begin
+      fail($sformatf("read of kind %0d around a reset at offset %0d returned %h, expected 0", kind, offset, data));
+    end
+    if (answered && kind == 9 && data !== PARAMS_METAL) begin
+      fail($sformatf("PARAMS read around a reset at offset %0d returned %h", offset, data));
+    end
+    if (kind >= 4 && kind <= 6) begin
+      expect_reg(ADDR_CAND_SET, CAND_RESET, $sformatf("CAND_SET after a reset at offset %0d and an ignored write",
+                                                       offset));
+    end
+    if (kind == 7) begin
+      expect_reg(ADDR_PARAMS, PARAMS_METAL, $sformatf("PARAMS after a reset at offset %0d and a write", offset));
+    end
+
     // a write survives only if it was answered after the reset
     if (kind == 0) begin
       expected = done && u_lite.write_epoch == u_lite.epoch ? value : CAND_RESET;
@@ -1741,6 +1940,7 @@
   endtask
 
   task automatic run_reset();
+    string first_cycle_counts;
     logic [31:0] random_state;
     logic [31:0] data;
     logic [31:0] value;
@@ -1823,6 +2023,22 @@
     reset_with_responses(0);
     reset_with_responses(1);
 
+    // the rows of the response table over the same phases
+    for (int offset = 0; offset < 16; offset++) begin
+      for (int kind = 3; kind < RESET_KINDS; kind++) begin
+        reset_during_transfer(kind, offset);
+      end
+    end
+    first_cycle_counts = "";
+    for (int kind = 0; kind < RESET_KINDS; kind++) begin
+      if (kind >= 3 && first_cycle_transfers[kind] == 0) begin
+        fail($sformatf("no transfer of kind %0d was taken in the first lite_clk cycle after a reset", kind));
+      end
+      first_cycle_counts = {first_cycle_counts, $sformatf(" %0d", first_cycle_transfers[kind])};
+    end
+    note($sformatf("%0d resets during transfers; transfers taken in the first lite_clk cycle after one, by kind:%s",
+                   resets_done, first_cycle_counts));
+
     // The case in full, which leaves the merge pointer on the slice of its
     // last row. A pointer that stood at its reset value would make the order
     // check after the next reset blind.
