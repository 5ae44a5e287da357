module mle_pixel_path
  import mle_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pass_start,
  input  logic [1:0]                pass_slot,
  input  logic [3:0]                pass_number,
  input  logic                      pixel_valid,
  input  logic [3:0]                pixel_word,
  input  logic [127:0]              pixel_data,
  input  logic                      operand_valid,
  input  logic [1:0]                operand_slot,
  input  logic [16:0]               operand_nq,
  input  logic [19:0]               operand_bq,
  input  logic [4:0]                operand_kn,
  input  logic                      edge_valid,
  input  logic [1:0]                edge_slot,
  input  logic [19:0]               edge_xf,
  input  logic [19:0]               edge_yf,
  input  logic [17:0]               edge_wf,
  output logic [SLOTS-1:0]          table_ready,
  output logic                      sums_valid,
  output logic [1:0]                sums_slot,
  output logic [3:0]                sums_pass,
  output logic [SUMS*SUM_WIDTH-1:0] sums,
  output logic                      sums_saturated,
  output logic [31:0]               start_s0,
  output logic [31:0]               start_sx,
  output logic [31:0]               start_sy,
  output logic [15:0]               start_b0q,
  output logic [4:0]                start_kn
);

  // engine 0 issues pixel 2j at t0 + 11 + 4j and engine 1 pixel 2j + 1 two
  // cycles later. Every addend reaches the sums 23 to 26 cycles after its
  // issue, so the last pixel of a pass is added by t0 + P + 33 and the first
  // one of the next pass from t0 + P + 34 on. The sums therefore need no
  // copy to be held for sums_valid.
  localparam int FIRST_ISSUE = 11;
  localparam int DRAIN_CYCLES = 24;
  localparam int COUNT_WIDTH = 8;

  function automatic logic at_most_one(input logic [3:0] requests);
    return (requests & (requests - 4'd1)) == '0;
  endfunction

  // With two engines a slot's table is written in the pass just before its
  // own, so two tables serve the three slots. With one engine the solver's
  // edge values come more than a pass ahead, while two other slots' tables
  // are still in use, so each slot has a table of its own.
  localparam int TABLES = ENGINES == 1 ? SLOTS : 2;
  localparam int TABLE_BITS = $clog2(TABLES);

  // positions above 13 read as zero
  function automatic logic [17:0] entry(input logic [TABLES-1:0][13:0][17:0] values,
                                        input logic [TABLE_BITS-1:0] select,
                                        input logic [3:0] position);
    logic [15:0][17:0] bank;
    bank = {36'd0, values[select]};
    return bank[position];
  endfunction

  function automatic int sum_width(int k);
    case (k)
      3: return 24;
      17: return 35;
      0, 1, 2, 4, 8, 12, 15, 18: return 41;
      default: return 46;
    endcase
  endfunction

  // pass sequence: wait for the first issue, issue, drain
  logic                   waiting;
  logic [3:0]             wait_count;
  logic [1:0]             waiting_slot;
  logic [3:0]             waiting_number;
  logic                   issuing;
  logic [COUNT_WIDTH-1:0] issue_count;
  logic [1:0]             issue_slot;
  logic [3:0]             issue_number;
  logic                   issue_last;
  logic                   draining;
  logic [4:0]             drain_count;

  assign issue_last = issuing && issue_count == COUNT_WIDTH'(PASS_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
      issuing <= 1'b0;
      issue_count <= '0;
      draining <= 1'b0;
      drain_count <= '0;
      sums_valid <= 1'b0;
    end else begin
      if (pass_start) begin
        waiting <= 1'b1;
        wait_count <= 4'(FIRST_ISSUE - 2);
      end else if (waiting) begin
        waiting <= wait_count != '0;
        wait_count <= wait_count - 4'd1;
      end
      if (waiting && wait_count == '0) begin
        issuing <= 1'b1;
        issue_count <= '0;
      end else if (issuing) begin
        issuing <= !issue_last;
        issue_count <= issue_count + 1'b1;
      end
      if (issue_last) begin
        draining <= 1'b1;
        drain_count <= 5'(DRAIN_CYCLES - 1);
      end else if (draining) begin
        draining <= drain_count != '0;
        drain_count <= drain_count - 5'd1;
      end
      // high in the cycle in which drain_count stands at zero
      sums_valid <= draining && drain_count == 5'd1 && !issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      waiting_slot <= pass_slot;
      waiting_number <= pass_number;
    end
    if (waiting && wait_count == '0) begin
      issue_slot <= waiting_slot;
      issue_number <= waiting_number;
    end
    if (issue_last) begin
      sums_slot <= issue_slot;
      sums_pass <= issue_number;
    end
  end


  // pixel buffer, a latch word for each bus word, read one pixel a cycle.
  // A word opens in the cycle after its write and takes the write register,
  // so it changes at the edge at which a flop would.
  localparam int PIXEL_WORDS = (PIXELS + 3) / 4;

  logic         pixel_write_clock;
  logic [127:0] pixel_write_data;
  logic [31:0]  pixel_store [PIXELS];

  mle_clock_gate u_pixel_write_gate (
    .clk     (clk),
    .enable  (pixel_valid),
    .scan_en (scan_en),
    .gclk    (pixel_write_clock)
  );

  always_ff @(posedge pixel_write_clock) begin
    pixel_write_data <= pixel_data;
  end

  for (genvar w = 0; w < PIXEL_WORDS; w++) begin : g_pixel_word
    localparam int COUNT = PIXELS - 4 * w < 4 ? PIXELS - 4 * w : 4;

    logic                word_clock;
    logic [32*COUNT-1:0] word_value;

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (pixel_valid && pixel_word == 4'(w)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32 * COUNT)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (pixel_write_data[32*COUNT-1:0]),
      .q       (word_value)
    );

    for (genvar i = 0; i < COUNT; i++) begin : g_pixel
      assign pixel_store[4 * w + i] = word_value[32 * i +: 32];
    end
  end

  // operands of each slot
  logic [SLOTS-1:0][16:0] slot_nq;
  logic [SLOTS-1:0][19:0] slot_bq;
  logic [SLOTS-1:0][2:0]  slot_kn;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (operand_valid && operand_slot == 2'(s)) begin
        slot_nq[s] <= operand_nq;
        slot_bq[s] <= operand_bq;
        slot_kn[s] <= operand_kn[2:0];
      end
    end
  end

  // edge values and their tables, x entries 0 to 6 then y entries 0 to 6
  localparam int ENTRIES = 14;
  localparam int KINDS = 3;

  logic [1:0]         edge_table_slot;
  logic               write_e;
  logic               write_de;
  logic               write_se;
  logic signed [17:0] value_e;
  logic signed [17:0] value_de;
  logic signed [17:0] value_se;
  logic               table_done;
  logic               table_saturated;
  logic               edge_busy;
  logic [SLOTS-1:0]   slot_saturated;

  mle_edge_unit u_edge (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_valid      (edge_valid),
    .edge_slot       (edge_slot),
    .edge_xf         (edge_xf),
    .edge_yf         (edge_yf),
    .edge_wf         (edge_wf),
    .table_slot      (edge_table_slot),
    .write_e         (write_e),
    .write_de        (write_de),
    .write_se        (write_se),
    .value_e         (value_e),
    .value_de        (value_de),
    .value_se        (value_se),
    .table_done      (table_done),
    .table_saturated (table_saturated),
    .busy            (edge_busy)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (table_done && edge_table_slot == 2'(s)) begin
        slot_saturated[s] <= table_saturated;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (edge_valid && !edge_busy && edge_slot == 2'(s)) begin
          table_ready[s] <= 1'b0;
        end else if (table_done && edge_table_slot == 2'(s)) begin
          table_ready[s] <= 1'b1;
        end
      end
    end
  end

  // table of each slot
  logic                              table_start;
  logic [SLOTS-1:0][TABLE_BITS-1:0]  slot_table;
  logic [TABLE_BITS-1:0]             write_table;

  function automatic logic [TABLE_BITS-1:0] table_of(input logic [SLOTS-1:0][TABLE_BITS-1:0] tables,
                                                     input logic [1:0] slot);
    case (slot)
      2'd0: return tables[0];
      2'd1: return tables[1];
      default: return tables[2];
    endcase
  endfunction

  assign table_start = edge_valid && !edge_busy;

  if (TABLES == SLOTS) begin : g_slot_tables
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign slot_table[s] = TABLE_BITS'(s);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_table <= '0;
      end else if (table_start) begin
        write_table <= table_of(slot_table, edge_slot);
      end
    end
  end else begin : g_shared_tables
    // A new table is started 49 cycles before its own pass, 51 after the t0
    // of the latest pass, which reads until its t0 + 108. The pass before has
    // finished its reads by then, so the new table goes to the table that the
    // latest pass does not read.
    logic pass_table;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_table <= '0;
        pass_table <= 1'b0;
        write_table <= 1'b0;
      end else begin
        if (pass_start) begin
          pass_table <= table_of(slot_table, pass_slot);
        end
        if (table_start) begin
          write_table <= !pass_table;
          for (int s = 0; s < SLOTS; s++) begin
            if (edge_slot == 2'(s)) begin
              slot_table[s] <= !pass_table;
            end
          end
        end
      end
    end
  end

  // table words by address, a write register and an entry counter a kind.
  // The edge values change at every edge, so each word takes the write
  // register in the half cycle after its write.
  logic [KINDS-1:0]                            table_write;
  logic [KINDS-1:0][17:0]                      table_value;
  logic [KINDS-1:0][17:0]                      write_value;
  logic [KINDS-1:0][3:0]                       write_entry;
  logic [KINDS-1:0][TABLES-1:0][ENTRIES-1:0][17:0] table_word;

  assign table_write = {write_se, write_de, write_e};
  assign table_value = {value_se, value_de, value_e};

  for (genvar k = 0; k < KINDS; k++) begin : g_table_kind
    logic value_clock;

    mle_clock_gate u_value_gate (
      .clk     (clk),
      .enable  (table_write[k]),
      .scan_en (scan_en),
      .gclk    (value_clock)
    );

    always_ff @(posedge value_clock) begin
      write_value[k] <= table_value[k];
    end

    always_ff @(posedge clk) begin
      if (table_start) begin
        write_entry[k] <= '0;
      end else if (table_write[k]) begin
        write_entry[k] <= write_entry[k] + 4'd1;
      end
    end

    for (genvar t = 0; t < TABLES; t++) begin : g_table
      for (genvar i = 0; i < ENTRIES; i++) begin : g_word
        logic word_clock;

        mle_clock_gate u_gate (
          .clk     (clk),
          .enable  (table_write[k] && write_table == TABLE_BITS'(t) && write_entry[k] == 4'(i)),
          .scan_en (scan_en),
          .gclk    (word_clock)
        );

        mle_latch #(
          .WIDTH (18)
        ) u_latch (
          .gate    (word_clock),
          .reset_n (1'b1),
          .d       (write_value[k]),
          .q       (table_word[k][t][i])
        );
      end
    end
  end

  // issue of the engines' pixels
  logic [ENGINES-1:0]      issue;
  logic [ENGINES-1:0][5:0] issue_pixel;
  logic [ENGINES-1:0][2:0] issue_row;
  logic [ENGINES-1:0][2:0] issue_column;
  logic [ENGINES-1:0]      issue_exists;
  logic [ENGINES-1:0]      issue_valid;
  logic [ENGINES-1:0]      issue_first;

  for (genvar e = 0; e < ENGINES; e++) begin : g_issue
    logic [COUNT_WIDTH-1:0] pixel_number;

    assign pixel_number = COUNT_WIDTH'(ENGINES) * (issue_count >> 2) + COUNT_WIDTH'(e);
    assign issue[e] = issuing && issue_count[1:0] == 2'(2 * e);
    assign issue_pixel[e] = 6'(pixel_number);
    assign issue_row[e] = 3'(issue_pixel[e] / 6'd7);
    assign issue_column[e] = 3'(issue_pixel[e] % 6'd7);
    assign issue_exists[e] = pixel_number < COUNT_WIDTH'(PIXELS);
    assign issue_valid[e] = issue_exists[e] && issue_number != '0;
    assign issue_first[e] = e == 0 && issue_count < 4;
  end

  // shared read ports: early reads at issue, late reads by the engines, at
  // most one a cycle because the engines run two cycles apart
  logic [ENGINES-1:0]      late_table_read;
  logic [ENGINES-1:0][1:0] late_table_slot;
  logic [ENGINES-1:0][2:0] late_table_column;
  logic [ENGINES-1:0][2:0] late_table_row;
  logic [ENGINES-1:0]      late_pixel_read;
  logic [ENGINES-1:0][5:0] late_pixel_index;
  logic [5:0]              read_pixel;
  logic [1:0]              read_slot;
  logic [TABLE_BITS-1:0]   read_table;
  logic [2:0]              read_column;
  logic [2:0]              read_row;
  logic [31:0]             pixel_read;
  logic [53:0]             table_column;
  logic [53:0]             table_row;

  always_comb begin
    read_pixel = '0;
    read_slot = '0;
    read_column = '0;
    read_row = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (issue[e]) begin
        read_pixel = issue_pixel[e];
        read_slot = issue_slot;
        read_column = issue_column[e];
        read_row = issue_row[e];
      end
      if (late_pixel_read[e]) begin
        read_pixel = late_pixel_index[e];
      end
      if (late_table_read[e]) begin
        read_slot = late_table_slot[e];
        read_column = late_table_column[e];
        read_row = late_table_row[e];
      end
    end
  end

  assign pixel_read = read_pixel < 6'(PIXELS) ? pixel_store[read_pixel] : '0;
  // slots above 2 read as slot 2
  assign read_table = table_of(slot_table, read_slot);
  assign table_column = {entry(table_word[2], read_table, 4'(read_column)),
                         entry(table_word[1], read_table, 4'(read_column)),
                         entry(table_word[0], read_table, 4'(read_column))};
  assign table_row = {entry(table_word[2], read_table, 4'd7 + 4'(read_row)),
                      entry(table_word[1], read_table, 4'd7 + 4'(read_row)),
                      entry(table_word[0], read_table, 4'd7 + 4'(read_row))};

  // start estimate from the early reads
  logic start_strobe;
  logic start_first;
  logic [2:0] start_row;
  logic [2:0] start_column;
  logic signed [31:0] s0;
  logic signed [31:0] sx;
  logic signed [31:0] sy;

  always_comb begin
    start_strobe = 1'b0;
    start_first = 1'b0;
    start_row = '0;
    start_column = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (issue[e] && issue_exists[e]) begin
        start_strobe = 1'b1;
        start_first = issue_first[e];
        start_row = issue_row[e];
        start_column = issue_column[e];
      end
    end
  end

  mle_start_estimate u_start (
    .clk          (clk),
    .pixel_strobe (start_strobe),
    .pixel_first  (start_first),
    .pixel_row    (start_row),
    .pixel_column (start_column),
    .pixel_signal (pixel_read[15:0]),
    .finish       (issue_last),
    .s0           (s0),
    .sx           (sx),
    .sy           (sy),
    .b0q          (start_b0q),
    .kn           (start_kn)
  );

  assign start_s0 = s0;
  assign start_sx = sx;
  assign start_sy = sy;

  // engines
  logic [ENGINES-1:0][SUMS-1:0]                addend_strobe;
  logic [ENGINES-1:0][SUMS-1:0][SUM_WIDTH-1:0] addend;
  logic [ENGINES-1:0]                          addend_valid;
  logic [ENGINES-1:0]                          addend_first;
  logic [ENGINES-1:0]                          pixel_done;
  logic [ENGINES-1:0]                          pixel_saturated;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mle_pixel_engine u_engine (
      .clk               (clk),
      .rst_n             (rst_n),
      .issue             (issue[e]),
      .issue_valid       (issue_valid[e]),
      .issue_first       (issue_first[e]),
      .issue_slot        (issue_slot),
      .issue_pixel       (issue_pixel[e]),
      .issue_column      (issue_column[e]),
      .issue_row         (issue_row[e]),
      .pixel_data        (pixel_read),
      .table_column      (table_column),
      .table_row         (table_row),
      .operand_nq        (slot_nq),
      .operand_bq        (slot_bq),
      .operand_kn        (slot_kn),
      .late_table_read   (late_table_read[e]),
      .late_table_slot   (late_table_slot[e]),
      .late_table_column (late_table_column[e]),
      .late_table_row    (late_table_row[e]),
      .late_pixel_read   (late_pixel_read[e]),
      .late_pixel_index  (late_pixel_index[e]),
      .addend_strobe     (addend_strobe[e]),
      .addend            (addend[e]),
      .addend_valid      (addend_valid[e]),
      .addend_first      (addend_first[e]),
      .pixel_done        (pixel_done[e]),
      .pixel_saturated   (pixel_saturated[e])
    );
  end

  // twenty exact sums, restarted by the first pixel of each pass; a sum adds
  // zero in the cycles that carry none of its addends
  for (genvar k = 0; k < SUMS; k++) begin : g_sum
    localparam int WIDTH = sum_width(k);

    logic signed [WIDTH-1:0] total;
    logic signed [WIDTH-1:0] term;
    logic                    restart;

    always_comb begin
      restart = 1'b0;
      term = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (addend_strobe[e][k]) begin
          restart = addend_first[e];
          term = addend_valid[e] ? WIDTH'(addend[e][k]) : '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      total <= (restart ? '0 : total) + term;
    end

    assign sums[SUM_WIDTH * k +: SUM_WIDTH] = SUM_WIDTH'(total);
  end

  // saturation of the pass: its pixels and its slot's table
  logic pass_saturated;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (pixel_done[e]) begin
        pass_saturated <= (addend_first[e] ? 1'b0 : pass_saturated) | (addend_valid[e] & pixel_saturated[e]);
      end
    end
  end

  logic table_flag;

  always_comb begin
    case (sums_slot)
      2'd0: table_flag = slot_saturated[0];
      2'd1: table_flag = slot_saturated[1];
      default: table_flag = slot_saturated[2];
    endcase
  end

  assign sums_saturated = pass_saturated | (sums_pass != '0 && table_flag);

  // pass starts are a pass apart, a slot's operands and table stay put while
  // its pass is in the engines, the edge unit takes one table at a time, no
  // table write reaches the table of a pass that reads one, such a pass reads
  // the table written last, and the read ports see at most one request a
  // cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pass_start || (!waiting && !(issuing && issue_count < COUNT_WIDTH'(PASS_CYCLES - FIRST_ISSUE))));
      assert (!operand_valid || !((issuing && operand_slot == issue_slot) || (draining && operand_slot == sums_slot)));
      assert (!edge_valid || !((issuing && edge_slot == issue_slot) || (draining && edge_slot == sums_slot)));
      assert (!edge_valid || !edge_busy);
      assert (table_write == '0 || !(waiting && waiting_number != '0 && table_of(slot_table, waiting_slot) == write_table));
      assert (table_write == '0 || !(issuing && issue_number != '0 && table_of(slot_table, issue_slot) == write_table));
      assert (!pass_start || pass_number == '0 || TABLES == SLOTS || table_of(slot_table, pass_slot) == write_table);
      assert (!operand_valid || operand_kn <= 5'd7);
      assert (at_most_one(4'({issue, late_pixel_read})));
      assert (at_most_one(4'({issue, late_table_read})));
      assert (ENGINES <= 2 && PASS_CYCLES < 2 ** COUNT_WIDTH);
    end
  end

endmodule
