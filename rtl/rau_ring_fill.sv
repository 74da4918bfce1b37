// Tile framing, fill-bank writes, bank tags and credit limits of the ring port.
module rau_ring_fill
  import rau_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // TILE FLIT AT THE INPUT REGISTER
  input  logic                  flit_valid,
  input  logic [3:0]            flit_type,
  input  logic [255:0]          flit_data,

  // PASS TRACKING
  input  logic                  start_valid,
  input  logic                  start_partial,
  input  logic                  start_masked,
  input  logic [POS_W-1:0]      start_key_pos,
  input  logic                  tile_partial,
  input  logic                  tile_masked,
  input  logic [POS_W-1:0]      tile_key_pos,
  input  logic [STEP_W-1:0]     final_step,
  input  logic                  record_free,
  input  logic                  skip_pending,   // a pass start took no record since the last that took one
  input  logic                  last_held,      // record taken last is still held
  input  logic                  short_busy,
  input  logic                  start_slot,
  input  logic                  slot,
  output logic                  pass_flit,
  output logic                  pass_start,
  output logic                  short_take,
  output logic                  start_lost,     // a tile start shows that a pass start was lost upstream
  output logic                  pass_fail,
  output logic                  pass_finish,
  output logic                  copy_clear,
  output logic                  tile_start,

  // FILL BANKS
  output logic [1:0]            bank_full,
  output bank_tag_t [1:0]       bank_tag,
  input  logic [1:0]            bank_release,
  output logic                  k_write,
  output logic                  k_write_bank,
  output logic [7:0]            k_write_address,
  output logic [127:0]          k_write_data,
  output logic                  v_write,
  output logic                  v_write_bank,
  output logic [7:0]            v_write_address,
  output logic [127:0]          v_write_data,

  // CREDIT LIMIT
  output logic                  limit_active,   // grant only while upstream credits < limit_count
  output logic [8:0]            limit_count
);

  typedef enum logic [1:0] {
    SEEK,                                       // after reset, until a pass start
    WAIT_PASS,                                  // a pass ended, the next must start
    IN_PASS,
    FAULTED                                     // framing error, until a pass start
  } frame_t;

  frame_t            frame;
  logic [7:0]        index;                     // next flit of the tile
  logic [STEP_W-1:0] tile;                      // step of the current or next tile
  logic              writing;                   // current tile goes into a bank
  logic              computed_seen;
  logic              fill_bank;
  logic [1:0]        bank_filling;

  // FLIT CHECKS
  logic is_key_pass;
  logic is_key_tile;
  logic is_key;
  logic is_value;
  logic in_pass;
  logic expected;
  logic framing_error;
  logic start_good;
  logic start_opens;
  logic tile_begin;
  logic tile_open;
  logic tile_end;
  logic in_tile;
  logic write_flit;

  assign is_key_pass = flit_type == FLIT_KEY_PASS;
  assign is_key_tile = flit_type == FLIT_KEY_TILE;
  assign is_key = flit_type == FLIT_KEY;
  assign is_value = flit_type == FLIT_VALUE;
  assign in_pass = frame == IN_PASS;

  always_comb begin
    if (index == 8'd0) begin
      expected = is_key_tile;
    end else if (index[0]) begin
      expected = is_value;
    end else begin
      expected = is_key;
    end
  end

  assign framing_error = flit_valid && ((in_pass && !expected) || (frame == WAIT_PASS && !is_key_pass));
  assign in_tile = flit_valid && in_pass && expected;

  // A pass start that opens no pass takes the short record while the pass
  // before it holds its record, so that the next pass start still finds the
  // next record. While the short record is held, such a pass start takes no
  // record, which leaves the next record to the pass start that opens. A
  // pass start that opens finds no record free only after a loss upstream.
  // A pass start without a record takes a number and a shard, and the next
  // record counts it.
  assign pass_flit = flit_valid && is_key_pass;
  assign start_opens = start_valid && !framing_error;
  assign short_take = pass_flit && !start_opens && !short_busy && last_held;
  assign pass_start = pass_flit && record_free && !short_take && (start_opens || !short_busy);
  assign start_good = pass_start && start_opens;
  assign pass_fail = framing_error && in_pass;

  // A tile start seen with no pass open means a pass start was lost, and the
  // copy may belong to that lost pass.
  assign copy_clear = framing_error || (flit_valid && is_key_tile && !in_pass);

  // A lost run holds at most one tile start. After the last tile of a pass
  // begins, the next tile start is a pass start, so a KEY_TILE there stands
  // for a lost one.
  logic last_tile;

  assign last_tile = in_pass && tile == final_step;
  assign start_lost = flit_valid && is_key_tile && ((last_tile && index != 8'd0) || frame == WAIT_PASS);

  assign tile_begin = in_tile && index == 8'd0;
  assign tile_start = tile_begin;
  assign tile_open = (start_good && !start_masked) || (tile_begin && !tile_masked);
  assign tile_end = in_tile && index == 8'd255;
  assign pass_finish = tile_end && tile == final_step;
  assign write_flit = tile_open || (in_tile && index != 8'd0 && writing);

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= SEEK;
      index <= 8'd0;
      tile <= '0;
      writing <= 1'b0;
      computed_seen <= 1'b0;
    end else if (flit_valid && is_key_pass) begin
      frame <= start_good ? IN_PASS : FAULTED;
      index <= 8'd1;
      tile <= '0;
      writing <= start_good && !start_masked;
      computed_seen <= start_good && !start_masked;
    end else if (framing_error) begin
      frame <= FAULTED;
      writing <= 1'b0;
    end else if (in_tile) begin
      index <= index + 8'd1;
      if (tile_begin) begin
        writing <= !tile_masked;
        computed_seen <= computed_seen || !tile_masked;
      end
      if (tile_end) begin
        writing <= 1'b0;
        tile <= tile + 1'b1;
        if (pass_finish) begin
          frame <= WAIT_PASS;
        end
      end
    end
  end

  // HOLD FOR THE UPPER WORD
  // Each flit carries two words of one bank. The lower word is written from
  // the input register, the upper one a cycle later from here.
  logic         hold_valid;
  logic         hold_value;
  logic [7:0]   hold_address;
  logic         hold_bank;
  logic         hold_last;
  logic [127:0] hold_data;
  logic         hold_clk;
  logic [7:0]   flit_index;

  assign flit_index = is_key_pass ? 8'd0 : index;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      hold_valid <= write_flit;
      hold_last <= write_flit && tile_end;
    end
    hold_value <= flit_index[0];
    hold_address <= {flit_index[7:1], 1'b1};
    hold_bank <= fill_bank;
  end

  rau_clock_gate u_hold_gate (
    .clk(clk),
    .enable(write_flit || reset),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= flit_data[255:128];
  end

  // BANK WRITES
  // A pending upper word keeps its port. Written key and value flits
  // alternate, so the flit that meets a pending upper word of its own port
  // is never written, and it must not steer the port. The multiplexers read
  // only the flit type and registers, which keeps the mask class out of the
  // wide paths.
  logic key_flit;
  logic value_flit;

  assign key_flit = flit_valid && !is_value && !(hold_valid && !hold_value);
  assign value_flit = flit_valid && is_value && !(hold_valid && hold_value);

  assign k_write = (write_flit && !flit_index[0]) || (hold_valid && !hold_value);
  assign k_write_bank = key_flit ? fill_bank : hold_bank;
  assign k_write_address = key_flit ? {flit_index[7:1], 1'b0} : hold_address;
  assign k_write_data = key_flit ? flit_data[127:0] : hold_data;

  assign v_write = (write_flit && flit_index[0]) || (hold_valid && hold_value);
  assign v_write_bank = value_flit ? fill_bank : hold_bank;
  assign v_write_address = value_flit ? {flit_index[7:1], 1'b0} : hold_address;
  assign v_write_data = value_flit ? flit_data[127:0] : hold_data;

  // BANK STATE
  // A bank is full once the upper word of its last value flit is written.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_bank <= 1'b0;
      bank_filling <= 2'b00;
      bank_full <= 2'b00;
    end else begin
      if (tile_end && writing) begin
        fill_bank <= !fill_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (tile_open && fill_bank == 1'(bank)) begin
          bank_filling[bank] <= 1'b1;
        end else if (framing_error && writing && fill_bank == 1'(bank)) begin
          bank_filling[bank] <= 1'b0;
        end else if (hold_last && hold_bank == 1'(bank)) begin
          bank_filling[bank] <= 1'b0;
        end
        if (hold_last && hold_bank == 1'(bank)) begin
          bank_full[bank] <= 1'b1;
        end else if (bank_release[bank]) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  // BANK TAGS
  for (genvar bank = 0; bank < 2; bank++) begin : g_tag
    logic      tag_clk;
    bank_tag_t tag;

    rau_clock_gate u_tag_gate (
      .clk(clk),
      .enable((tile_open && fill_bank == 1'(bank)) || reset),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (start_good) begin
        tag <= '{slot: start_slot, step: '0, key_pos: start_key_pos, partial: start_partial, first: 1'b1};
      end else begin
        tag <= '{slot: slot, step: tile, key_pos: tile_key_pos, partial: tile_partial, first: !computed_seen};
      end
    end

    assign bank_tag[bank] = tag;
  end

  // CREDIT LIMIT
  // Outside a pass every credit is held while no bank or no record is free,
  // and while the short record is held and a pass start has since taken no
  // record, until the short record is free or a pass start takes a record.
  // That bounds the pass starts without a record to the credits already out,
  // and the hold lifts without any further flit. In a pass that has no bank
  // for its next tile, or whose last tile has no record for the next pass,
  // the credits upstream are held to the flits of the tile still to come.
  // A pass start or framing error in this cycle holds every credit for one
  // cycle, since it may leave no record free.
  logic free_bank;
  logic hold_all;
  logic hold_tile;
  logic [8:0] tile_left;

  assign free_bank = |(~bank_full & ~bank_filling);
  assign hold_all = (flit_valid && is_key_pass)
                 || framing_error
                 || (!in_pass && (!free_bank || !record_free))
                 || (in_pass && !free_bank && !writing)
                 || (short_busy && skip_pending);
  assign hold_tile = in_pass && ((!free_bank && writing) || (last_tile && !record_free));

  assign tile_left = 9'd256 - {1'b0, index};
  assign limit_active = hold_all || hold_tile;
  assign limit_count = hold_all ? 9'd0 : hold_tile ? tile_left : in_pass ? tile_left + 9'd1 : 9'd1;

endmodule
