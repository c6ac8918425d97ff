// ===========================================================================
// wdp_cdc_fifo_tb.sv              Crossing FIFO write split by reset
// ===========================================================================

`timescale 1ns / 1ps

module wdp_cdc_fifo_tb #(
  parameter int DEPTH = 6
);

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int  WIDTH           = 16;
  localparam real WRITE_PERIOD_NS = 1.0;
  localparam real READ_PERIOD_NS  = 0.9375;

  // Reset assertion ahead of the write edge that it splits
  localparam real REACH_NS        = 0.1;
  localparam real FORCE_DELAY_NS  = 0.01;
  localparam real FORCE_HOLD_NS   = 0.2;

  localparam int  WORDS_BEFORE    = 10;
  localparam int  SPLIT_WORD      = 9;
  localparam int  RESET_CYCLES    = 8;
  localparam int  FIRST_AFTER     = 100;
  localparam int  WORDS_AFTER     = 12;
  localparam int  FIRST_BURST     = 5;

  // A sub-channel issues at most one burst every three DFI cycles
  localparam int  POP_SPACING     = 3;
  localparam int  QUIET_CYCLES    = 8;
  localparam real RUN_BOUND_NS    = 2000.0;

  // =========================================================================
  // FIFO
  // =========================================================================

  // Signals for the ports of both FIFO versions, so that either connects by
  // name. Ports that a version lacks are left driven and unused.
  logic             write_clk;
  logic             write_reset;
  logic             write_clear;
  logic             write_flush;
  logic             write_enable;
  logic [WIDTH-1:0] write_data;
  logic             write_full;
  logic             write_empty;
  logic [2:0]       write_used;
  logic [3:0]       write_lost;

  logic             read_clk;
  logic             read_reset;
  logic             read_clear;
  logic             read_flush;
  logic             read_align;
  logic             read_pop;
  logic             read_retire;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;

  wdp_cdc_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (.*);

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    write_clk = 1'b0;
    forever #(WRITE_PERIOD_NS / 2.0) write_clk = ~write_clk;
  end

  initial begin
    read_clk = 1'b0;
    #(READ_PERIOD_NS / 3.0);
    forever #(READ_PERIOD_NS / 2.0) read_clk = ~read_clk;
  end

  // =========================================================================
  // Split of the write side
  // =========================================================================

  // Reset of the write domain as the bench's own flops see it. The FIFO's
  // write_reset port follows it after the split edge.
  logic             core_reset;

  logic             split_capture;
  logic             split_hold;
  logic             accept_unseen;
  logic             accept_seen;
  logic [DEPTH-1:0] held_select;
  int               split_edges;

  initial begin
    split_capture = 1'b0;
    split_hold    = 1'b0;
    split_edges   = 0;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_split
    logic [WIDTH-1:0] held;

    always @(posedge split_capture)
      held = dut.g_entry[entry].storage;

    always @(posedge split_hold)
      force dut.g_entry[entry].storage = held;

    always @(negedge split_hold)
      release dut.g_entry[entry].storage;
  end

  // The reset reaches write_accept before the edge. The pointer flops
  // (write_index, write_gray, full_gray) take the edge as if they had not
  // seen it, while write_select and the entry behind the clock gate take it
  // as if they had. The FIFO's own logic gives both values of write_accept
  // and the pointers' next state. The select and storage are then put back
  // to their values before the edge.
  task automatic split_edge();
    #(WRITE_PERIOD_NS / 2.0 - REACH_NS);
    accept_unseen = dut.write_accept;
    write_reset = 1'b1;
    #0.001;
    accept_seen = dut.write_accept;
    write_reset = 1'b0;
    held_select = dut.write_select;
    split_capture = 1'b1;
    core_reset = 1'b1;

    @(posedge write_clk);
    write_enable <= 1'b0;
    #(FORCE_DELAY_NS);
    write_reset = 1'b1;
    split_capture = 1'b0;
    if (accept_unseen !== accept_seen) begin
      split_edges++;
      force dut.write_select = held_select;
      split_hold = 1'b1;
      #(FORCE_HOLD_NS);
      release dut.write_select;
      split_hold = 1'b0;
      $display("%0.3f ns split: write_accept %b with the reset not seen, %b with it seen",
               $realtime, accept_unseen, accept_seen);
    end else begin
      $display("%0.3f ns no split: write_accept %b with and without the reset",
               $realtime, accept_seen);
    end
  endtask

  // =========================================================================
  // Write side
  // =========================================================================

  int written[$];

  // Packer stand-in. A word is taken at an edge where write_enable is high
  // and the FIFO has space. Enable and data are launched at the edge.
  task automatic write_words(input int first, input int count, input int split_at);
    int word;
    word = first;
    while (word < first + count) begin
      write_enable <= 1'b1;
      write_data   <= WIDTH'(word);
      @(negedge write_clk);
      if (!write_full) begin
        written.push_back(word);
        if (word == split_at) begin
          split_edge();
          return;
        end
        word++;
      end
      @(posedge write_clk);
    end
    write_enable <= 1'b0;
  endtask

  // =========================================================================
  // Read side
  // =========================================================================

  int read_words[$];
  bit reading;
  int pop_wait;
  int quiet;

  // Issue stand-in: one registered pop at most every POP_SPACING cycles,
  // and one retire step in the cycle after each pop
  always @(posedge read_clk) begin
    if (read_pop && read_valid && !read_flush && !read_clear) begin
      read_words.push_back(int'(read_data));
    end
    read_retire <= read_pop && read_valid;

    if (read_pop || pop_wait > 0) begin
      read_pop <= 1'b0;
      pop_wait <= (read_pop) ? POP_SPACING - 2 : pop_wait - 1;
    end else begin
      read_pop <= reading && read_valid && !read_flush && !read_clear;
    end

    quiet <= (read_valid || read_pop) ? 0 : quiet + 1;
  end

  task automatic wait_drained();
    wait (quiet >= QUIET_CYCLES);
  endtask

  // Registered strobes of the read side, one cycle long
  task automatic read_strobe(input string name);
    @(posedge read_clk);
    case (name)
      "clear": read_clear <= 1'b1;
      "align": read_align <= 1'b1;
      default: read_flush <= 1'b1;
    endcase
    @(posedge read_clk);
    read_clear <= 1'b0;
    read_align <= 1'b0;
    read_flush <= 1'b0;
  endtask

  // =========================================================================
  // Check
  // =========================================================================

  int errors;

  function automatic int written_position(input int word);
    foreach (written[position])
      if (written[position] == word)
        return position;
    return -1;
  endfunction

  task automatic report_failure(input string text);
    errors++;
    $display("FAIL %s", text);
  endtask

  // Walk the read stream against the written one. A word read in the place
  // of a later one is stale, and a word read ahead of its place skips the
  // words between.
  task automatic check_stream();
    int expected;
    int position;
    int count[int];
    string line;

    line = "written:";
    foreach (written[index])
      line = $sformatf("%s %0d", line, written[index]);
    $display("%s", line);
    line = "read:   ";
    foreach (read_words[index])
      line = $sformatf("%s %0d", line, read_words[index]);
    $display("%s", line);

    expected = 0;
    foreach (read_words[index]) begin
      position = written_position(read_words[index]);
      if (count.exists(read_words[index]))
        count[read_words[index]]++;
      else
        count[read_words[index]] = 1;

      if (position < 0) begin
        report_failure($sformatf("read %0d: %0d was never written", index, read_words[index]));
      end else if (expected >= written.size()) begin
        report_failure($sformatf("read %0d: stale copy of word %0d after the last one",
                                 index, read_words[index]));
      end else if (position < expected) begin
        report_failure($sformatf("read %0d: word %0d comes out as a stale copy of word %0d",
                                 index, written[expected], read_words[index]));
        expected++;
      end else if (position > expected) begin
        report_failure($sformatf("read %0d: word %0d where word %0d was due",
                                 index, read_words[index], written[expected]));
        expected = position + 1;
      end else begin
        expected++;
      end
    end

    foreach (written[index]) begin
      if (!count.exists(written[index])) begin
        report_failure($sformatf("word %0d never sent", written[index]));
      end else if (count[written[index]] > 1) begin
        report_failure($sformatf("word %0d sent %0d times", written[index],
                                 count[written[index]]));
      end
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    errors        = 0;
    core_reset    = 1'b1;
    write_reset   = 1'b0;
    write_clear   = 1'b0;
    write_flush   = 1'b0;
    write_enable  = 1'b0;
    write_data    = '0;
    read_reset    = 1'b0;
    read_clear    = 1'b0;
    read_flush    = 1'b0;
    read_align    = 1'b0;
    read_pop      = 1'b0;
    read_retire   = 1'b0;
    reading       = 1'b0;
    pop_wait      = 0;
    quiet         = 0;

    // Pointers from power-up. Neither pointer has a reset, so the read
    // pointer is cleared and the write pointer and then the read side are
    // flushed to it through the synchronizers.
    repeat (3) @(posedge read_clk);
    read_strobe("clear");
    read_strobe("align");
    repeat (4) @(posedge write_clk);
    write_flush <= 1'b1;
    @(posedge write_clk);
    write_flush <= 1'b0;
    repeat (4) @(posedge read_clk);
    read_strobe("flush");
    repeat (4) @(posedge write_clk);
    core_reset <= 1'b0;
    reading = 1'b1;

    // Traffic up to the split write
    @(posedge write_clk);
    write_words(0, WORDS_BEFORE, SPLIT_WORD);

    // Core reset held, then the restart's apply on the read side
    repeat (RESET_CYCLES) @(posedge write_clk);
    core_reset  <= 1'b0;
    write_reset <= 1'b0;
    wait_drained();
    read_strobe("flush");

    // Traffic after the restart, in two bursts. The read side drains the
    // first, so that the second meets entries both read ahead of the writes
    // and behind them.
    repeat (4) @(posedge write_clk);
    write_words(FIRST_AFTER, FIRST_BURST, -1);
    repeat (4) @(posedge read_clk);
    wait_drained();
    @(posedge write_clk);
    write_words(FIRST_AFTER + FIRST_BURST, WORDS_AFTER - FIRST_BURST, -1);
    repeat (4) @(posedge read_clk);
    wait_drained();

    check_stream();
    if (split_edges == 0)
      $display("no write edge was split, the write side does not take the reset");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL depth %0d: %0d failures", DEPTH, errors);
      $error("words lost, repeated or stale after the split write");
    end
    $finish;
  end

  initial begin
    #(RUN_BOUND_NS);
    $display("BENCH FAIL depth %0d: no end within %0.0f ns", DEPTH, RUN_BOUND_NS);
    $error("run bound reached");
    $finish;
  end

endmodule
