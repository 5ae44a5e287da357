module mle_dispatch (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       pause,

  input  logic                                       complete_valid,
  input  logic [1:0]                                 complete_bank,

  output logic [mle_pkg::TILES-1:0]                  read_enable,
  output logic [8*mle_pkg::TILES-1:0]                read_address,
  input  logic [mle_pkg::WB_WIDTH*mle_pkg::TILES-1:0] read_data,
  output logic                                       free_valid,
  output logic [1:0]                                 free_bank,
  output logic                                       slots_busy,

  output logic                                       wb_valid,
  output logic                                       wb_head,
  output logic [mle_pkg::TILES-1:0]                  wb_sel,
  output logic [mle_pkg::WB_WIDTH-1:0]               wb_data
);

  localparam int TILES = mle_pkg::TILES;
  localparam int SLOTS = mle_pkg::SLOTS;
  localparam int QUARTER = mle_pkg::PASS_CYCLES / 4;
  localparam logic [7:0] LAST_BASE = 8'((mle_pkg::BANK_WINDOWS - 1) * mle_pkg::WINDOW_WORDS);
  localparam logic [3:0] LAST_WORD = 4'(mle_pkg::WINDOW_WORDS - 1);
  localparam logic [3:0] LAST_PASS = 4'(mle_pkg::PASSES - 1);

  // phase counter, phase = slot * P + tile * P / 4 + quarter
  logic [5:0] quarter;
  logic [1:0] tile_index;
  logic [1:0] slot_index;
  logic       boundary;

  // slot table
  logic       occupied [TILES][SLOTS];
  logic [3:0] pass_count [TILES][SLOTS];
  logic [7:0] base [TILES][SLOTS];

  // complete windows waiting, in arrival order
  logic [4:0] ready [TILES];
  logic [7:0] next_base [TILES];
  logic [1:0] dispatch_bank;

  // boundary decision
  logic       current_occupied;
  logic [3:0] current_pass;
  logic [7:0] current_base;
  logic       take;
  logic       replay;
  logic [7:0] replay_base;
  logic [3:0] replay_pass;
  logic       replay_last;

  // replay reads, one sequencer a tile
  logic       read_gap [TILES];
  logic [3:0] read_word [TILES];
  logic [7:0] read_base [TILES];
  logic [3:0] read_pass [TILES];
  logic [1:0] read_slot [TILES];
  logic       read_last [TILES];

  // the read in progress
  logic       issue_valid;
  logic       issue_head;
  logic       issue_last;
  logic [1:0] issue_tile;
  logic [3:0] issue_pass;
  logic [1:0] issue_slot;

  // read pipeline: the macro's input register, the macro and its output register
  logic       request_valid;
  logic       request_head;
  logic [1:0] request_tile;
  logic [3:0] request_pass;
  logic [1:0] request_slot;
  logic       macro_valid;
  logic       macro_head;
  logic [1:0] macro_tile;
  logic [3:0] macro_pass;
  logic [1:0] macro_slot;
  logic       data_valid;
  logic       data_head;
  logic [1:0] data_tile;
  logic [3:0] data_pass;
  logic [1:0] data_slot;
  logic [mle_pkg::WB_WIDTH-1:0] data_word;

  // phase counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter <= '0;
      tile_index <= '0;
      slot_index <= '0;
    end else if (quarter == 6'(QUARTER - 1)) begin
      quarter <= '0;
      tile_index <= tile_index + 2'd1;
      if (tile_index == 2'(TILES - 1)) begin
        if (slot_index == 2'(SLOTS - 1)) begin
          slot_index <= '0;
        end else begin
          slot_index <= slot_index + 2'd1;
        end
      end
    end else begin
      quarter <= quarter + 6'd1;
    end
  end

  assign boundary = quarter == '0;

  // boundary decision
  always_comb begin
    current_occupied = 1'b0;
    current_pass = '0;
    current_base = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (tile_index == 2'(tile) && slot_index == 2'(slot)) begin
          current_occupied = occupied[tile][slot];
          current_pass = pass_count[tile][slot];
          current_base = base[tile][slot];
        end
      end
    end
  end

  // Only the oldest complete window may start, and only in its own tile.
  assign take = boundary & ~current_occupied & ~pause & (dispatch_bank == tile_index) & (ready[tile_index] != '0);
  assign replay = boundary & (current_occupied | take);
  assign replay_base = take ? next_base[tile_index] : current_base;
  assign replay_pass = take ? 4'd0 : current_pass;
  assign replay_last = current_occupied & (current_pass == LAST_PASS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          occupied[tile][slot] <= 1'b0;
          pass_count[tile][slot] <= '0;
          base[tile][slot] <= '0;
        end
      end
    end else if (boundary) begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (tile_index == 2'(tile) && slot_index == 2'(slot)) begin
            if (take) begin
              occupied[tile][slot] <= 1'b1;
              pass_count[tile][slot] <= 4'd1;
              base[tile][slot] <= next_base[tile];
            end else if (current_occupied) begin
              pass_count[tile][slot] <= current_pass + 4'd1;
              if (replay_last) begin
                occupied[tile][slot] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  always_comb begin
    slots_busy = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (occupied[tile][slot]) begin
          slots_busy = 1'b1;
        end
      end
    end
  end

  // waiting windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_bank <= '0;
      for (int tile = 0; tile < TILES; tile++) begin
        ready[tile] <= '0;
        next_base[tile] <= '0;
      end
    end else begin
      if (take) begin
        dispatch_bank <= dispatch_bank + 2'd1;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        case ({complete_valid && complete_bank == 2'(tile), take && tile_index == 2'(tile)})
          2'b10: ready[tile] <= ready[tile] + 5'd1;
          2'b01: ready[tile] <= ready[tile] - 5'd1;
          default: ready[tile] <= ready[tile];
        endcase
        if (take && tile_index == 2'(tile)) begin
          if (next_base[tile] == LAST_BASE) begin
            next_base[tile] <= '0;
          end else begin
            next_base[tile] <= next_base[tile] + 8'(mle_pkg::WINDOW_WORDS);
          end
        end
      end
    end
  end

  // Each sequencer reads the fourteen words on every other cycle. Tile
  // boundaries lie P / 4 cycles apart and alternate in parity, so no two
  // reads ever fall in one cycle.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_sequencer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[tile] <= 1'b0;
        read_gap[tile] <= 1'b0;
        read_word[tile] <= '0;
        read_base[tile] <= '0;
        read_pass[tile] <= '0;
        read_slot[tile] <= '0;
        read_last[tile] <= 1'b0;
      end else if (replay && tile_index == 2'(tile)) begin
        read_enable[tile] <= 1'b1;
        read_gap[tile] <= 1'b0;
        read_word[tile] <= '0;
        read_base[tile] <= replay_base;
        read_pass[tile] <= replay_pass;
        read_slot[tile] <= slot_index;
        read_last[tile] <= replay_last;
      end else if (read_enable[tile]) begin
        read_enable[tile] <= 1'b0;
        read_gap[tile] <= read_word[tile] != LAST_WORD;
      end else if (read_gap[tile]) begin
        read_enable[tile] <= 1'b1;
        read_gap[tile] <= 1'b0;
        read_word[tile] <= read_word[tile] + 4'd1;
      end
    end

    assign read_address[8*tile +: 8] = read_base[tile] + 8'(read_word[tile]);
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_head = 1'b0;
    issue_last = 1'b0;
    issue_tile = '0;
    issue_pass = '0;
    issue_slot = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (read_enable[tile]) begin
        issue_valid = 1'b1;
        issue_head = read_word[tile] == '0;
        issue_last = read_last[tile] & (read_word[tile] == LAST_WORD);
        issue_tile = 2'(tile);
        issue_pass = read_pass[tile];
        issue_slot = read_slot[tile];
      end
    end
  end

  // The bank slot is free once the last word of pass 10 has been read. The
  // register keeps the credit 30 P + 25 cycles after the dispatch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_bank <= '0;
    end else begin
      free_valid <= issue_valid & issue_last;
      free_bank <= issue_tile;
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_head <= 1'b0;
      request_tile <= '0;
      request_pass <= '0;
      request_slot <= '0;
      macro_valid <= 1'b0;
      macro_head <= 1'b0;
      macro_tile <= '0;
      macro_pass <= '0;
      macro_slot <= '0;
      data_valid <= 1'b0;
      data_head <= 1'b0;
      data_tile <= '0;
      data_pass <= '0;
      data_slot <= '0;
    end else begin
      request_valid <= issue_valid;
      request_head <= issue_head;
      request_tile <= issue_tile;
      request_pass <= issue_pass;
      request_slot <= issue_slot;
      macro_valid <= request_valid;
      macro_head <= request_head;
      macro_tile <= request_tile;
      macro_pass <= request_pass;
      macro_slot <= request_slot;
      data_valid <= macro_valid;
      data_head <= macro_head;
      data_tile <= macro_tile;
      data_pass <= macro_pass;
      data_slot <= macro_slot;
    end
  end

  // pass and slot into the head beat
  always_comb begin
    data_word = read_data[mle_pkg::WB_WIDTH*data_tile +: mle_pkg::WB_WIDTH];
    if (data_head) begin
      data_word[69:64] = {data_slot, data_pass};
    end
  end

  // window-bus register, held between beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_head <= 1'b0;
      wb_sel <= '0;
      wb_data <= '0;
    end else begin
      wb_valid <= data_valid;
      wb_head <= data_valid & data_head;
      if (data_valid) begin
        wb_sel <= TILES'(1) << data_tile;
        wb_data <= data_word;
      end else begin
        wb_sel <= '0;
      end
    end
  end

  reads_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
    (read_enable & (read_enable - 1'b1)) == '0
  );

endmodule
