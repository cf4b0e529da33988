// Pair selection table

module pair_select
  import sheave_pkg::*;
  import pair_pkg::*;
(
  input  logic        clk, rst,
  input  logic [15:0] key [HISTOGRAMS],
  // lookup by the new tag, one entry a partner
  input  logic [3:0]  channel,
  input  logic        basis,
  output enabled_t    enabled  [CHANNELS],
  // bases of each channel that appear in an enabled key
  output logic [1:0]  used     [CHANNELS],
  // histogram of each orientation, written while the table is built
  output logic                   histogram_write,
  output logic [ORIENT_BITS-1:0] histogram_orientation,
  output logic [5:0]             histogram_number,   // bank and local number
  output logic        ready
);

  // Key fields that matter
  typedef struct packed {
    logic       enable;
    logic [3:0] start;
    logic [3:0] stop;
    logic       start_basis;
    logic       stop_basis;
  } field_t;

  field_t fields [HISTOGRAMS];

  always_comb begin
    for (int h = 0; h < HISTOGRAMS; h++)
      fields[h] = '{enable: key[h][15], start: key[h][11:8], stop: key[h][7:4],
                    start_basis: key[h][1], stop_basis: key[h][0]};
  end

  // Clear every entry, then add the keys from the highest histogram down, so
  // that the lowest of several identical keys is the last one written. Once
  // built, keep stepping through the keys to compare each with the copy taken
  // by the build.
  logic [5:0] step;
  logic [1:0] step_bank;
  logic [3:0] step_local;
  logic       clearing, scanning, finished, changed;
  logic [2:0] settle;   // until the last key has reached the tables and the ring layout

  always_ff @(posedge clk) begin
    if (rst || changed) begin
      step     <= '0;
      clearing <= 1'b1;
      scanning <= 1'b0;
      finished <= 1'b0;
      settle   <= '0;
      ready    <= 1'b0;
    end else begin
      if (clearing) begin
        step <= step + 1'b1;
        if (step == 6'd15) begin
          clearing   <= 1'b0;
          scanning   <= 1'b1;
          step       <= 6'(HISTOGRAMS - 1);
          step_bank  <= 2'(BANKS - 1);
          step_local <= 4'(HIST_PER_BANK - 1);
        end
      end else begin
        step <= step == '0 ? 6'(HISTOGRAMS - 1) : step - 1'b1;
        if (step_local == '0) begin
          step_bank  <= step_bank - 1'b1;
          step_local <= 4'(HIST_PER_BANK - 1);
        end else begin
          step_local <= step_local - 1'b1;
        end
        if (scanning && step == '0) begin
          scanning <= 1'b0;
          finished <= 1'b1;
        end
      end
      settle <= {settle[1:0], finished};
      ready  <= settle[2];
    end
  end

  // Read the key of this step in two steps, eight keys and then six
  field_t     group_fields [6];
  logic [2:0] group;
  logic [5:0] group_number, group_index;
  logic       group_clear, group_scan, group_watch;
  field_t     current;
  logic [5:0] current_number, current_index;
  logic       current_clear, current_scan, current_watch, current_key;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 6; g++) group_fields[g] <= fields[{3'(g), step[2:0]}];
    group        <= step[5:3];
    group_number <= {step_bank, step_local};
    group_clear  <= clearing && !rst && !changed;
    group_scan   <= scanning && !rst && !changed;
    group_watch  <= finished && !rst && !changed;
    group_index  <= step;
  end

  always_ff @(posedge clk) begin
    current        <= group_fields[group];
    current_number <= group_number;
    current_clear  <= group_clear && !rst && !changed;
    current_scan   <= group_scan && !rst && !changed;
    current_watch  <= group_watch && !rst && !changed;
    current_index  <= group_index;
  end

  // Copy of the keys as built. A change is seen up to 52 cycles late, so the
  // register unit holds the response of a KEY write until the copy has it.
  field_t copy [HISTOGRAMS];

  always_ff @(posedge clk)
    if (current_scan) copy[current_index] <= current;

  // Compare in the cycle after the copy is read
  field_t watched, watched_copy;
  logic   watched_valid;

  always_ff @(posedge clk) begin
    watched       <= current;
    watched_copy  <= copy[current_index];
    watched_valid <= current_watch && !rst && !changed;
    changed       <= watched_valid && watched != watched_copy;
  end

  assign current_key = current_scan && current.enable && current.start != current.stop;

  // Register each table write before it reaches the tables, so that the
  // read, modify and write of a word starts from registers
  logic                   write_clear, write_key;
  logic [3:0]             forward_address, reverse_address;
  logic [3:0]             forward_bit, reverse_bit;
  logic [CHANNELS-1:0]    write_start, write_stop;
  logic                   write_start_basis, write_stop_basis;

  always_ff @(posedge clk) begin
    write_clear           <= current_clear;
    write_key             <= current_key;
    write_start           <= CHANNELS'(1) << current.start;
    write_stop            <= CHANNELS'(1) << current.stop;
    write_start_basis     <= current.start_basis;
    write_stop_basis      <= current.stop_basis;
    histogram_write       <= current_key;
    histogram_orientation <= {current.start, current.start_basis, current.stop, current.stop_basis};
    histogram_number      <= current_number;
    forward_address       <= current_clear ? current_index[3:0] : current.stop;
    reverse_address       <= current_clear ? current_index[3:0] : current.start;
    forward_bit           <= '0;
    reverse_bit           <= '0;
    forward_bit[{current.stop_basis, current.start_basis}] <= current_key;
    reverse_bit[{current.start_basis, current.stop_basis}] <= current_key;
  end

  // Note the bases that each channel can pair with
  always_ff @(posedge clk)
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_clear) used[c] <= '0;
      if (write_key && write_start[c]) used[c][write_start_basis] <= 1'b1;
      if (write_key && write_stop[c]) used[c][write_stop_basis] <= 1'b1;
    end

  // The forward tables of every partner are addressed by the key's stop
  // channel and the reverse tables by its start channel, so that each key
  // sets its bit by a read, modify and write of one word. Lookups share the
  // read address while no table is being built.
  logic building;

  always_ff @(posedge clk) building <= current_clear || current_scan;

  for (genvar p = 0; p < CHANNELS; p++) begin : g_table
    logic [3:0] forward_table [CHANNELS];
    logic [3:0] reverse_table [CHANNELS];
    logic [3:0] forward_word, reverse_word;

    assign forward_word = forward_table[building ? forward_address : channel];
    assign reverse_word = reverse_table[building ? reverse_address : channel];

    always_ff @(posedge clk) begin
      if (write_clear || (write_key && write_start[p]))
        forward_table[forward_address] <= write_clear ? '0 : forward_word | forward_bit;
      if (write_clear || (write_key && write_stop[p]))
        reverse_table[reverse_address] <= write_clear ? '0 : reverse_word | reverse_bit;
    end

    assign enabled[p] = '{forward0: forward_word[{basis, 1'b0}], forward1: forward_word[{basis, 1'b1}],
                          reverse0: reverse_word[{basis, 1'b0}], reverse1: reverse_word[{basis, 1'b1}]};
  end

endmodule
