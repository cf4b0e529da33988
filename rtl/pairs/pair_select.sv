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
    for (int h = 0; h < HISTOGRAMS; h++) copy[h] <= fields[h];
  end

  // Clear every entry, then write the keys from the highest histogram down,
  // so that the lowest of several identical keys is the one left
  logic [5:0] step;
  logic       clearing, scanning, finished;

  always_ff @(posedge clk) begin
    if (rst || changed) begin
      step     <= '0;
      clearing <= 1'b1;
      scanning <= 1'b0;
      finished <= 1'b0;
      ready    <= 1'b0;
    end else begin
      if (clearing) begin
        step <= step + 1'b1;
        if (step == 6'd31) begin
          clearing <= 1'b0;
          scanning <= 1'b1;
          step     <= 6'(HISTOGRAMS - 1);
        end
      end else if (scanning) begin
        step <= step - 1'b1;
        if (step == '0) begin
          scanning <= 1'b0;
          finished <= 1'b1;
        end
      end
      ready <= finished;
    end
  end

  // Read the key of this step
  field_t     current;
  slot_t      current_slot;
  logic       current_clear, current_scan, current_key;
  logic [4:0] current_index;

  always_ff @(posedge clk) begin
    current       <= fields[step];
    current_slot  <= '{valid: 1'b1, bank: 2'(step / HIST_PER_BANK), local_: 4'(step % HIST_PER_BANK)};
    current_clear <= clearing && !rst && !changed;
    current_scan  <= scanning && !rst && !changed;
    current_index <= step[4:0];
  end

  assign current_key = current_scan && current.enable && current.start != current.stop;

  // Write the key into the start channel's table as a forward entry and into
  // the stop channel's table as a reverse entry
  logic [4:0] forward_address, reverse_address;
  slot_t      write_slot;

  assign forward_address = current_clear ? current_index : {current.stop, current.stop_basis};
  assign reverse_address = current_clear ? current_index : {current.start, current.start_basis};
  assign write_slot      = current_clear ? '0 : current_slot;

  // One table a partner, addressed by channel and basis of the new tag
  for (genvar partner = 0; partner < CHANNELS; partner++) begin : g_table
    slot_t forward0 [32];
    slot_t forward1 [32];
    slot_t reverse0 [32];
    slot_t reverse1 [32];
    logic  partner_of [CHANNELS];
    logic  probe_of   [CHANNELS];
    logic  forward_here, reverse_here;

    assign forward_here = current_key && current.start == 4'(partner);
    assign reverse_here = current_key && current.stop == 4'(partner);

    always_ff @(posedge clk) begin
      if (current_clear || (forward_here && !current.start_basis)) forward0[forward_address] <= write_slot;
      if (current_clear || (forward_here && current.start_basis)) forward1[forward_address] <= write_slot;
      if (current_clear || (reverse_here && !current.stop_basis)) reverse0[reverse_address] <= write_slot;
      if (current_clear || (reverse_here && current.stop_basis)) reverse1[reverse_address] <= write_slot;
    end

    // Mark the other channel of the key as a partner, in a second copy for
    // the input handshake
    logic [3:0] other;
    logic       mark;
    assign other = current_clear ? current_index[3:0] : (forward_here ? current.stop : current.start);
    assign mark  = !current_clear;

    always_ff @(posedge clk) begin
      if (current_clear || forward_here || reverse_here) begin
        partner_of[other] <= mark;
        probe_of[other]   <= mark;
      end
    end
    assign probe_partners[partner] = probe_of[probe_channel];

    assign selection[partner] = '{partner:  partner_of[channel],
                                  forward0: forward0[{channel, basis}],
                                  forward1: forward1[{channel, basis}],
                                  reverse0: reverse0[{channel, basis}],
                                  reverse1: reverse1[{channel, basis}]};
  end

endmodule
