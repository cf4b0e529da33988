// N-fold label counts

module nfold_labels
  import sheave_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  increment_valid,
  input  logic [7:0]            increment_label,
  input  logic                  clear_start,
  output logic                  clear_busy,
  input  logic [7:0]            read_label,
  output logic [COUNT_BITS-1:0] read_count,
  output logic                  busy
);

  // Two copies of the counts, written together. The update copy serves the
  // read-modify-write loop and the host copy serves the free-running read port,
  // because a block RAM offers only one read port beside its write port.
  // Collisions are resolved by forwarding, so no read-during-write logic is wanted.
  (* no_rw_check *)
  logic [COUNT_BITS-1:0] update_ram [LABELS];
  (* no_rw_check *)
  logic [COUNT_BITS-1:0] host_ram [LABELS];

  logic                  issue_valid, issue_clear;
  logic [7:0]            issue_label;
  logic                  clearing;
  logic [7:0]            clear_label;

  logic                  stage1_valid, stage1_clear;
  logic [7:0]            stage1_label;
  logic [3:1]            stage1_match;
  logic                  stage2_valid, stage2_clear;
  logic [7:0]            stage2_label;

  logic [COUNT_BITS-1:0] ram_data;
  logic [COUNT_BITS-1:0] from_ram, from_result, from_result1, from_result2;
  logic [COUNT_BITS-1:0] result, result1, result2;
  logic [COUNT_BITS-1:0] source;
  logic                  write_valid;
  logic [7:0]            write_label;

  // Pick the slot: increments first, clear in the gaps
  always_comb begin
    issue_valid = increment_valid || clearing;
    issue_clear = !increment_valid;
    issue_label = increment_valid ? increment_label : clear_label;
  end

  // Sequence the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing    <= 1'b0;
      clear_label <= '0;
    end else if (clear_start) begin
      clearing    <= 1'b1;
      clear_label <= '0;
    end else if (clearing && !increment_valid) begin
      clear_label <= clear_label + 8'd1;
      if (clear_label == 8'(LABELS - 1))
        clearing <= 1'b0;
    end
  end

  // Read at issue
  always_ff @(posedge clk)
    ram_data <= update_ram[issue_label];

  // The result is written one cycle after it is computed, so the read at
  // issue can miss the three slots ahead. Matches against them are found at
  // issue and resolved a cycle before the add: each candidate is captured in
  // flip-flops whose synchronous reset holds it at 0 unless it is the youngest
  // match, so the add takes the OR of the four. A clear holds all four at 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      write_valid  <= stage2_valid;
    end
    stage1_clear    <= issue_clear;
    stage1_label    <= issue_label;
    stage1_match[1] <= stage1_valid && stage1_label == issue_label;
    stage1_match[2] <= stage2_valid && stage2_label == issue_label;
    stage1_match[3] <= write_valid && write_label == issue_label;

    stage2_clear <= stage1_clear;
    stage2_label <= stage1_label;
    write_label  <= stage2_label;

    from_result  <= !stage1_clear && stage1_match[1] ? result : '0;
    from_result1 <= !stage1_clear && !stage1_match[1] && stage1_match[2] ? result1 : '0;
    from_result2 <= !stage1_clear && !stage1_match[1] && !stage1_match[2] && stage1_match[3]
                    ? result2 : '0;
    from_ram     <= !stage1_clear && stage1_match == 3'b000 ? ram_data : '0;
  end

  // Take the youngest in-flight result, else the RAM word
  always_comb begin
    source = from_result | from_result1 | from_result2 | from_ram;
    result = source + COUNT_BITS'(!stage2_clear);
  end

  // Keep the last results and write both copies back
  always_ff @(posedge clk) begin
    result1 <= result;
    result2 <= result1;
    if (write_valid) begin
      update_ram[write_label] <= result1;
      host_ram[write_label]   <= result1;
    end
  end

  // Read port for the registers
  logic [COUNT_BITS-1:0] host_data;
  logic [COUNT_BITS-1:0] collision_data;
  logic                  collision;

  always_ff @(posedge clk) begin
    host_data      <= host_ram[read_label];
    collision      <= write_valid && write_label == read_label;
    collision_data <= result1;
    read_count     <= collision ? collision_data : host_data;
  end

  assign clear_busy = clearing || (stage1_valid && stage1_clear) || (stage2_valid && stage2_clear);
  assign busy       = issue_valid || stage1_valid || stage2_valid || write_valid;

endmodule
