module mle_ingress (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      win_valid,
  input  logic                      win_first,
  input  logic [63:0]               win_data,
  output logic                      win_credit,

  input  logic [mle_pkg::TILES-1:0] read_busy,
  input  logic                      free_valid,
  input  logic [1:0]                free_bank,

  output logic [mle_pkg::TILES-1:0] write_enable,
  output logic [7:0]                write_address,
  output logic [127:0]              write_data,
  output logic                      complete_valid,
  output logic [1:0]                complete_bank,

  output logic                      windows_held,
  output logic [31:0]               windows_received,
  output logic [31:0]               windows_dropped,
  output logic [31:0]               windows_cut,
  output logic [31:0]               beats_discarded
);

  localparam int BANKS = mle_pkg::TILES;
  localparam int PIXEL_BEATS = 25;
  localparam int BUFFER_WORDS = 4;
  localparam logic [7:0] LAST_BASE = 8'((mle_pkg::BANK_WINDOWS - 1) * mle_pkg::WINDOW_WORDS);
  localparam logic [4:0] BANK_FULL = 5'(mle_pkg::BANK_WINDOWS);

  // link register
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;

  // link state
  logic        receiving;
  logic        dropping;
  logic [4:0]  beat_count;
  logic [1:0]  rotation;
  logic [7:0]  word_address;
  logic [63:0] low_half;
  logic [59:0] header_hold;
  logic [7:0]  header_address;
  logic [1:0]  header_bank;
  logic        header_pending;
  logic [7:0]  next_base [BANKS];
  logic [4:0]  held [BANKS];

  // beat decode
  logic        header;
  logic        pixel;
  logic        bank_full;
  logic        open;
  logic        cut;
  logic        drop;
  logic        accept;
  logic        last_beat;
  logic        skip;
  logic        discard;

  // write buffer
  logic         push;
  logic [1:0]   push_bank;
  logic [7:0]   push_address;
  logic [127:0] push_data;
  logic         pop;
  logic [1:0]   buffer_bank [BUFFER_WORDS];
  logic [7:0]   buffer_address [BUFFER_WORDS];
  logic [127:0] buffer_data [BUFFER_WORDS];
  logic         buffer_last [BUFFER_WORDS];
  logic [1:0]   buffer_in;
  logic [1:0]   buffer_out;
  logic [2:0]   buffer_count;
  logic [1:0]   head_bank;

  // counter events
  logic        count_received;
  logic        count_dropped;
  logic        count_cut;
  logic        count_discarded;

  // credits
  logic [4:0]  startup;
  logic        started;
  logic [7:0]  credits_owed;
  logic        credit_issue;

  // link register, beats during reset never reach it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= win_valid;
      beat_first <= win_first;
    end
  end

  // no load enable, so that win_valid fans out to the control alone
  always_ff @(posedge clk) begin
    beat_data <= win_data;
  end

  // beat decode
  assign header = beat_valid & beat_first;
  assign pixel = beat_valid & ~beat_first;
  assign bank_full = held[rotation] == BANK_FULL;
  assign cut = header & receiving;
  assign drop = header & bank_full;
  assign open = header & ~bank_full;
  assign accept = pixel & receiving;
  assign last_beat = accept & (beat_count == 5'(PIXEL_BEATS - 1));
  assign skip = pixel & dropping;
  assign discard = pixel & ~receiving & ~dropping;

  // The pixel words go in one per pair of pixel beats, and the header word
  // in the cycle after the last beat. A cut window thus never writes its
  // header, and even a stream of cuts fills the write buffer no faster than
  // whole windows do. The last beat has pixel 48 alone, so pixels 49 to 51
  // are zero.
  assign push = header_pending | (accept & (beat_count[0] | last_beat));

  always_comb begin
    if (header_pending) begin
      push_bank = header_bank;
      push_address = header_address;
      push_data = {64'd0, header_hold, 4'd0};
    end else if (last_beat) begin
      push_bank = rotation;
      push_address = word_address;
      push_data = {96'd0, beat_data[31:0]};
    end else begin
      push_bank = rotation;
      push_address = word_address;
      push_data = {beat_data, low_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      dropping <= 1'b0;
      beat_count <= '0;
      rotation <= '0;
      word_address <= '0;
      header_pending <= 1'b0;
    end else begin
      if (open) begin
        receiving <= 1'b1;
        dropping <= 1'b0;
        beat_count <= '0;
      end else if (drop) begin
        receiving <= 1'b0;
        dropping <= 1'b1;
        beat_count <= '0;
      end else if (accept || skip) begin
        beat_count <= beat_count + 5'd1;
        if (beat_count == 5'(PIXEL_BEATS - 1)) begin
          receiving <= 1'b0;
          dropping <= 1'b0;
        end
      end
      if (open) begin
        word_address <= next_base[rotation] + 8'd1;
      end else if (push && !header_pending) begin
        word_address <= word_address + 8'd1;
      end
      if (last_beat) begin
        rotation <= rotation + 2'd1;
      end
      header_pending <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !beat_count[0]) begin
      low_half <= beat_data;
    end
    if (open) begin
      header_hold <= beat_data[63:4];
      header_address <= next_base[rotation];
    end
    if (last_beat) begin
      header_bank <= rotation;
    end
  end

  // Bank slots are taken and freed in window order, so each bank keeps a
  // ring of base addresses and a count of windows held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        next_base[bank] <= '0;
        held[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (last_beat && rotation == 2'(bank)) begin
          if (next_base[bank] == LAST_BASE) begin
            next_base[bank] <= '0;
          end else begin
            next_base[bank] <= next_base[bank] + 8'(mle_pkg::WINDOW_WORDS);
          end
        end
        case ({last_beat && rotation == 2'(bank), free_valid && free_bank == 2'(bank)})
          2'b10: held[bank] <= held[bank] + 5'd1;
          2'b01: held[bank] <= held[bank] - 5'd1;
          default: held[bank] <= held[bank];
        endcase
      end
    end
  end

  always_comb begin
    windows_held = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (held[bank] != '0) begin
        windows_held = 1'b1;
      end
    end
  end

  // write buffer, replay reads take the bank first
  assign head_bank = buffer_bank[buffer_out];
  assign pop = (buffer_count != '0) & ~read_busy[head_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_in <= '0;
      buffer_out <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_in <= buffer_in + 2'd1;
      end
      if (pop) begin
        buffer_out <= buffer_out + 2'd1;
      end
      case ({push, pop})
        2'b10: buffer_count <= buffer_count + 3'd1;
        2'b01: buffer_count <= buffer_count - 3'd1;
        default: buffer_count <= buffer_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_bank[buffer_in] <= push_bank;
      buffer_address[buffer_in] <= push_address;
      buffer_data[buffer_in] <= push_data;
      buffer_last[buffer_in] <= header_pending;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    assign write_enable[bank] = pop & (head_bank == 2'(bank));
  end

  assign write_address = buffer_address[buffer_out];
  assign write_data = buffer_data[buffer_out];

  // a window is complete once its header word is in the bank
  assign complete_valid = pop & buffer_last[buffer_out];
  assign complete_bank = head_bank;

  // Link counters count a cycle late, so that the beat decode does not
  // run into their carry chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_received <= 1'b0;
      count_dropped <= 1'b0;
      count_cut <= 1'b0;
      count_discarded <= 1'b0;
    end else begin
      count_received <= complete_valid;
      count_dropped <= drop;
      count_cut <= cut;
      count_discarded <= discard;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_received <= '0;
      windows_dropped <= '0;
      windows_cut <= '0;
      beats_discarded <= '0;
    end else begin
      if (count_received) begin
        windows_received <= windows_received + 32'd1;
      end
      if (count_dropped) begin
        windows_dropped <= windows_dropped + 32'd1;
      end
      if (count_cut) begin
        windows_cut <= windows_cut + 32'd1;
      end
      if (count_discarded) begin
        beats_discarded <= beats_discarded + 32'd1;
      end
    end
  end

  // Credits wait out the start-up delay, then the initial credits and every
  // returned one leave one a cycle. The output register adds the last cycle
  // of the delay.
  assign started = startup == 5'(mle_pkg::CREDIT_DELAY - 1);
  assign credit_issue = started & (credits_owed != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '0;
      credits_owed <= 8'(mle_pkg::INITIAL_CREDITS);
      win_credit <= 1'b0;
    end else begin
      if (!started) begin
        startup <= startup + 5'd1;
      end
      credits_owed <= credits_owed + 8'(free_valid) + 8'(cut) - 8'(credit_issue);
      win_credit <= credit_issue;
    end
  end

  write_buffer_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push && !pop && buffer_count == 3'(BUFFER_WORDS))
  );

  header_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(header_pending && accept)
  );

  credits_wrap: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(credits_owed == '1 && (free_valid || cut))
  );

endmodule
