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
  output selection_t  selection [CHANNELS],
  // partner set of a channel, for the input handshake
  input  logic [3:0]  probe_channel,
  output logic [15:0] probe_partners,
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
  field_t copy   [HISTOGRAMS];
  logic [HISTOGRAMS-1:0] differs;
  logic   changed;

  always_comb begin
    for (int h = 0; h < HISTOGRAMS; h++)
      fields[h] = '{enable: key[h][15], start: key[h][11:8], stop: key[h][7:4],
                    start_basis: key[h][1], stop_basis: key[h][0]};
  end

  // Spot a key change two cycles late, which is harmless as keys only change
  // while acquisition is stopped
  always_ff @(posedge clk) begin
    for (int h = 0; h < HISTOGRAMS; h++) differs[h] <= fields[h] != copy[h];
    changed <= |differs;
  end

  // Scan every (channel, partner, basis) entry, restarting on any key change
  logic [8:0] scan;
  logic       scan_done;
  logic [3:0] stage_partner, stage_channel;
  logic       stage_basis, stage_valid;
  logic [HISTOGRAMS-1:0] match_forward0, match_forward1, match_reverse0, match_reverse1, match_any;

  always_ff @(posedge clk) begin
    for (int h = 0; h < HISTOGRAMS; h++) copy[h] <= fields[h];
    if (rst || changed) begin
      scan      <= '0;
      scan_done <= 1'b0;
      ready     <= 1'b0;
    end else begin
      scan <= scan + 1'b1;
      if (&scan) scan_done <= 1'b1;
      ready <= scan_done;
    end
  end

  // Match the keys against the scanned entry
  always_ff @(posedge clk) begin
    stage_valid   <= !rst;
    stage_channel <= scan[8:5];
    stage_partner <= scan[4:1];
    stage_basis   <= scan[0];
    for (int h = 0; h < HISTOGRAMS; h++) begin
      logic forward, reverse;
      forward = fields[h].enable && fields[h].start == scan[4:1] && fields[h].stop == scan[8:5]
                && scan[8:5] != scan[4:1];
      reverse = fields[h].enable && fields[h].start == scan[8:5] && fields[h].stop == scan[4:1]
                && scan[8:5] != scan[4:1];
      match_forward0[h] <= forward && !fields[h].start_basis && fields[h].stop_basis == scan[0];
      match_forward1[h] <= forward &&  fields[h].start_basis && fields[h].stop_basis == scan[0];
      match_reverse0[h] <= reverse && fields[h].start_basis == scan[0] && !fields[h].stop_basis;
      match_reverse1[h] <= reverse && fields[h].start_basis == scan[0] &&  fields[h].stop_basis;
      match_any[h]      <= forward || reverse;
    end
  end

  // Keep the lowest match of each set, then encode it one cycle later
  logic [HISTOGRAMS-1:0] first_forward0, first_forward1, first_reverse0, first_reverse1;
  logic                  first_any, first_valid;
  logic [3:0]            first_partner, first_channel;
  logic                  first_basis;

  always_ff @(posedge clk) begin
    first_valid    <= stage_valid && !rst;
    first_partner  <= stage_partner;
    first_channel  <= stage_channel;
    first_basis    <= stage_basis;
    first_any      <= |match_any;
    first_forward0 <= match_forward0 & (~match_forward0 + 1'b1);
    first_forward1 <= match_forward1 & (~match_forward1 + 1'b1);
    first_reverse0 <= match_reverse0 & (~match_reverse0 + 1'b1);
    first_reverse1 <= match_reverse1 & (~match_reverse1 + 1'b1);
  end

  function automatic slot_t encode(input logic [HISTOGRAMS-1:0] one_hot);
    slot_t slot;
    slot = '0;
    for (int h = 0; h < HISTOGRAMS; h++) begin
      slot.valid  = slot.valid | one_hot[h];
      slot.bank   = slot.bank | (one_hot[h] ? 2'(h / HIST_PER_BANK) : 2'd0);
      slot.local_ = slot.local_ | (one_hot[h] ? 4'(h % HIST_PER_BANK) : 4'd0);
    end
    return slot;
  endfunction

  selection_t entry;
  always_comb begin
    entry.partner  = first_any;
    entry.forward0 = encode(first_forward0);
    entry.forward1 = encode(first_forward1);
    entry.reverse0 = encode(first_reverse0);
    entry.reverse1 = encode(first_reverse1);
  end

  // One table a partner, addressed by channel and basis of the new tag
  for (genvar partner = 0; partner < CHANNELS; partner++) begin : g_table
    selection_t table_ [32];
    always_ff @(posedge clk)
      if (first_valid && first_partner == 4'(partner))
        table_[{first_channel, first_basis}] <= entry;
    assign selection[partner] = table_[{channel, basis}];
  end

  // Collect the partner row of a channel and write it once complete
  logic [15:0] partners [CHANNELS];
  logic [15:0] row;
  logic [15:0] complete_row;

  always_comb begin
    complete_row = row;
    complete_row[first_partner] = entry.partner;
  end

  always_ff @(posedge clk) begin
    if (first_valid && first_basis) row <= complete_row;
    if (first_valid && first_basis && &first_partner) partners[first_channel] <= complete_row;
  end
  assign probe_partners = partners[probe_channel];

endmodule
