--- a/rtl/cre_pkg.sv
+++ b/rtl/cre_pkg.sv
@@ -6,7 +6,7 @@
   localparam int NSLICE = 6;
 
   // revision: 0 base, 1 ECO
-  localparam int REVISION = 0;
+  localparam int REVISION = 1;
 
   // scan chains, from the first synthesis
   localparam int NCHAIN_S = 4;
--- a/rtl/cre_bin_queue.sv
+++ b/rtl/cre_bin_queue.sv
@@ -2,7 +2,7 @@
 // port straight into the storage, and ready is registered from the count of
 // the next cycle without the pop, so the port never waits on the issue path.
 // The head moves into R while the tile's bin phase is open, unless the log is
-// full or the stall rule holds it for a cycle.
+// full.
 module cre_bin_queue
   import cre_pkg::*;
 (
@@ -74,18 +74,17 @@
     end
   end
 
-  // head and stall rule
+  // head
   assign head = storage[read_ptr];
   assign head_ctx = head[7:0];
   assign head_coded = head[9];
   assign head_valid = count != '0;
   assign head_ready = head_valid & issue_open;
 
-  // The head waits when the beat two slots ahead writes its context at the
-  // edge that samples the head's read, and the beat between has moved the tag.
-  assign stall = head_coded
-               & rq_valid & rq_coded & (rq_ctx == head_ctx)
-               & r_valid & r_coded & (r_ctx != head_ctx);
+  // No beat waits for the write-back two slots ahead, since the state loop
+  // forwards it into rdata_q. The RQ inputs are kept, so the slice is wired
+  // as in the base revision.
+  assign stall = 1'b0;
 
   assign issue = head_ready & ~log_full & ~stall;
   assign issue_last = issue & head[14];
--- a/rtl/cre_state_loop.sv
+++ b/rtl/cre_state_loop.sv
@@ -1,6 +1,8 @@
 // Stages R, RQ and U of the slice, placed beside the state banks. R sends the
-// read to the bank pair of ctx[7], RQ registers the word in rdata_q, and U
-// updates every candidate and looks up its cost, from rdata_q or, when the
+// read to the bank pair of ctx[7]. RQ registers the word in rdata_q, taking
+// state_q in place of the bank when the edge that sampled the read also wrote
+// back the bin's context.
+// U updates every candidate and looks up its cost, from rdata_q or, when the
 // context matches the valid tag, from state_q. The result goes to the bank and
 // to state_q at one edge.
 // During a context load the bank write port takes the registered init word.
@@ -45,6 +47,8 @@
   output logic [NCAND-1:0][COST_W-1:0]    cost_q
 );
 
+  localparam int PAIRS = NCAND / 2;
+
   // init port registers
   logic                            init_valid_q;
   logic [7:0]                      init_ctx_q;
@@ -58,6 +62,10 @@
   logic                            rq_last;
   logic [WORD_W-1:0]               rdata_q;
   logic                            rdata_clk;
+  logic [WORD_W-1:0]               bank_word;
+  logic [WORD_W-1:0]               rdata_next;
+  logic                            rdata_forward_next;
+  logic [PAIRS-1:0]                rdata_forward_q;
 
   // stage U
   logic                            u_valid;
@@ -131,8 +139,26 @@
     .gclk    (rdata_clk)
   );
 
+  // Forward select for the beat entering RQ. Its bank read is sampled at the
+  // edge where the bin in U writes back, so it misses only that write, and
+  // every older one is in the bank as well as in state_q. Each candidate pair
+  // has its own copy of the select, placed with the rdata_q bits that it
+  // drives at its bank face, so the select needs no buffer tree.
+  assign rdata_forward_next = u_write & (u_ctx == r_ctx);
+
+  always_ff @(posedge clk) begin
+    rdata_forward_q <= {PAIRS{rdata_forward_next}};
+  end
+
+  assign bank_word = rq_ctx[7] ? bank_rd_data1 : bank_rd_data0;
+
+  for (genvar c = 0; c < NCAND; c++) begin : g_rdata
+    assign rdata_next[STATE_W*c +: STATE_W] = rdata_forward_q[c / 2] ? state_q[STATE_W*c +: STATE_W]
+                                                                      : bank_word[STATE_W*c +: STATE_W];
+  end
+
   always_ff @(posedge rdata_clk) begin
-    rdata_q <= rq_ctx[7] ? bank_rd_data1 : bank_rd_data0;
+    rdata_q <= rdata_next;
   end
 
   // Forward select for the beat entering U, taken against the tag that
