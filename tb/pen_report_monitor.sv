// Report stream receiver: drives rpt_ready and checks every word

module pen_report_monitor (
  input  logic        clk,
  input  logic        checking,
  input  logic        core_quiet,
  input  logic [63:0] rpt_data,
  input  logic        rpt_last,
  input  logic        rpt_valid,
  output logic        rpt_ready
);

  import pen_model_pkg::*;
  import pen_tb_pkg::*;

  // 0 always ready, 1 random, 2 never
  int ready_mode;
  int ready_percent;
  bit drops_allowed;
  bit reset_grace;

  expected_report_t expected [$];
  int received;
  int dropped;
  int last_slot;
  report_t last_words;

  logic [63:0] first_word;
  bit have_first;
  bit holding;
  logic [63:0] held_data;
  logic held_last;

  initial begin
    rpt_ready = 1'b0;
    ready_mode = 0;
    ready_percent = 50;
    drops_allowed = 1'b0;
    reset_grace = 1'b0;
    received = 0;
    dropped = 0;
    last_slot = -1;
    last_words = '0;
    first_word = '0;
    have_first = 1'b0;
    holding = 1'b0;
    held_data = '0;
    held_last = 1'b0;
  end

  function automatic void forget();
    expected.delete();
    have_first = 1'b0;
    holding = 1'b0;
  endfunction

  function automatic void take_report(logic [63:0] word0, logic [63:0] word1);
    int slot;
    int position;
    slot = int'(word1[31:16]);
    position = -1;
    foreach (expected[k])
      if (position < 0 && expected[k].slot % 65536 == slot)
        position = k;
    if (position < 0) begin
      if (expected.size() > 0)
        bench_fail($sformatf("report of slot %0d not expected; next expected slot %0d: %h %h, got %h %h", slot,
                             expected[0].slot, expected[0].words[0], expected[0].words[1], word0, word1));
      else
        bench_fail($sformatf("report of slot %0d not expected, none pending: %h %h", slot, word0, word1));
      return;
    end
    for (int k = 0; k < position; k++) begin
      if (!drops_allowed && !reset_grace) begin
        bench_fail($sformatf("report of slot %0d is missing", expected[0].slot));
      end
      dropped++;
      void'(expected.pop_front());
    end
    if (word0 !== expected[0].words[0] || (word1 & expected[0].mask1) !== (expected[0].words[1] & expected[0].mask1)) begin
      bench_fail($sformatf("report of slot %0d: expected %h %h (word 1 mask %h), got %h %h", slot,
                           expected[0].words[0], expected[0].words[1], expected[0].mask1, word0, word1));
    end
    void'(expected.pop_front());
    received++;
    last_slot = slot;
    last_words[0] = word0;
    last_words[1] = word1;
  endfunction

  always @(posedge clk) begin
    if (!checking) begin
      rpt_ready <= 1'b0;
      holding = 1'b0;
      have_first = 1'b0;
    end else begin

      // Transfer at this edge
      if (core_quiet && rpt_valid) begin
        bench_fail($sformatf("rpt_valid high while the core is in reset"));
      end
      if (holding && (!rpt_valid || rpt_data !== held_data || rpt_last !== held_last) && !reset_grace) begin
        bench_fail($sformatf("report word changed before it was taken: %h/%b to %h/%b", held_data, held_last, rpt_data, rpt_last));
      end
      if (rpt_valid && rpt_ready && !core_quiet) begin
        if (!have_first) begin
          if (rpt_last) begin
            bench_fail($sformatf("report word %h arrived with rpt_last and no first word", rpt_data));
          end else begin
            first_word = rpt_data;
            have_first = 1'b1;
          end
        end else begin
          if (!rpt_last) begin
            bench_fail($sformatf("second report word %h arrived without rpt_last", rpt_data));
          end
          take_report(first_word, rpt_data);
          have_first = 1'b0;
        end
      end
      holding = rpt_valid && !rpt_ready;
      held_data = rpt_data;
      held_last = rpt_last;

      // Ready for the next edge
      case (ready_mode)
        0: rpt_ready <= 1'b1;
        1: rpt_ready <= ($urandom_range(99) < ready_percent);
        default: rpt_ready <= 1'b0;
      endcase
    end
  end

endmodule
