// Frame store

module frame_store #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_BITS = 9;
  localparam int DEPTH     = 1 << ADDR_BITS;

  // Stage each word ahead of the block RAM
  // The write enable and data then leave registers, and the handshake with
  // the crossing stays off the RAM's inputs.
  logic             full;
  logic             write_accept;
  logic             incoming_valid;
  logic [WIDTH-1:0] incoming_data;

  // The writer never shows a word while the store is cleared, so the ready
  // leaves the clear out and the accept takes one LUT level less
  assign write_ready  = !full;
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge clk) begin
    incoming_valid <= write_accept;
    incoming_data  <= write_data;
  end

  // Fetch ahead into a queue of four words
  // A word is fetched only once it has been written at an earlier edge, and
  // only while a queue place is reserved for it, so the read address and
  // both RAM enables stay constant or registered.
  localparam int QUEUE_DEPTH = 4;

  logic [ADDR_BITS-1:0] write_address;
  logic [ADDR_BITS-1:0] read_address;
  logic [ADDR_BITS:0]   written;
  logic [ADDR_BITS:0]   written_next;
  logic                 written_two_short;
  logic                 written_three_short;
  logic                 near_full;
  logic                 two_short;
  logic                 available;
  logic [2:0]           reserved;
  logic                 room;
  logic                 fetch;
  logic                 fetched;
  logic                 loaded;
  logic [WIDTH-1:0]     ram_data;
  logic                 pop;

  assign fetch = available && room;

  block_ram #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) words (
    .write_clk(clk), .write_enable(incoming_valid), .write_address(write_address),
    .write_data(incoming_data), .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1),
    .read_address(read_address), .read_data(ram_data)
  );

  // Count the words written and flag the words held
  // written counts only the words already in the RAM, and the words held
  // are those and the one staged. The flags for a full store and for one
  // word short follow the count held exactly, and the accept only selects
  // between their next values, so it reaches no carry chain. Two words
  // short is taken from flags of the written count.
  assign written_next = written + (ADDR_BITS+1)'(incoming_valid) - (ADDR_BITS+1)'(fetch);

  // Tell whether the written count will be a value, from the count and its
  // step rather than from the sum
  function automatic logic written_will_be(input int value);
    return (incoming_valid == fetch && written == (ADDR_BITS+1)'(value))
        || (incoming_valid && !fetch && written == (ADDR_BITS+1)'(value - 1))
        || (!incoming_valid && fetch && written == (ADDR_BITS+1)'(value + 1));
  endfunction

  assign two_short = incoming_valid ? written_three_short : written_two_short;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_address       <= '0;
      read_address        <= '0;
      written             <= '0;
      written_two_short   <= 1'b0;
      written_three_short <= 1'b0;
      full                <= 1'b0;
      near_full           <= 1'b0;
      available           <= 1'b0;
    end else begin
      if (incoming_valid) write_address <= write_address + 1'b1;
      if (fetch) read_address <= read_address + 1'b1;
      written             <= written_next;
      written_two_short   <= written_will_be(DEPTH - 2);
      written_three_short <= written_will_be(DEPTH - 3);
      full                <= write_accept ? near_full && !fetch : full && !fetch;
      near_full           <= write_accept ? (near_full && fetch) || (two_short && !fetch)
                                          : (near_full && !fetch) || (full && fetch);
      available <= incoming_valid || (available && !(fetch && written == (ADDR_BITS+1)'(1)));
    end
  end

  // Reserve a queue place for each fetch
  always_ff @(posedge clk) begin
    if (clear) begin
      reserved <= '0;
      room     <= 1'b0;
      fetched  <= 1'b0;
      loaded   <= 1'b0;
    end else begin
      reserved <= reserved + 3'(fetch) - 3'(pop);
      room     <= pop || !(reserved == 3'(QUEUE_DEPTH) || (reserved == 3'(QUEUE_DEPTH - 1) && fetch));
      fetched  <= fetch;
      loaded   <= fetched;
    end
  end

  // Queue the words out of the output register
  // The counts take a pop without the clear, which resets them anyway, to
  // keep the crossing's state off their inputs. Whether the queue holds a
  // word is kept in a flag that follows the pointers exactly, which keeps
  // their compare off the pop.
  logic [WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic             queued;
  logic             queue_last;

  assign queue_last = (queue_read + 1'b1 == queue_write);
  assign read_valid = queued && !clear;
  assign read_data  = queue[queue_read[1:0]];
  assign pop        = queued && read_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= '0;
      queue_read  <= '0;
      queued      <= 1'b0;
    end else begin
      if (loaded) queue_write <= queue_write + 1'b1;
      if (pop) queue_read <= queue_read + 1'b1;
      queued <= loaded || (queued && !(pop && queue_last));
    end
  end

`ifndef SYNTHESIS
  // Check the writer and the queue flag, once cleared
  /* verilator lint_off PROCASSINIT */
  logic clear_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (clear) clear_seen <= 1'b1;

  always_ff @(posedge clk)
    if (write_valid && clear)
      $fatal(1, "frame_store %m: word shown while cleared");

  // Check the flags against the count of words held
  logic [ADDR_BITS:0] held;

  always_ff @(posedge clk)
    if (clear) held <= '0;
    else held <= held + (ADDR_BITS+1)'(write_accept) - (ADDR_BITS+1)'(fetch);

  always_ff @(posedge clk)
    if (clear_seen && !clear && (full != (held == (ADDR_BITS+1)'(DEPTH))
                                 || near_full != (held == (ADDR_BITS+1)'(DEPTH - 1))
                                 || held != written + (ADDR_BITS+1)'(incoming_valid)))
      $fatal(1, "frame_store %m: flags %0d %0d with %0d words held, %0d written", full, near_full, held, written);

  always_ff @(posedge clk)
    if (clear_seen && !clear && queued != (queue_write != queue_read))
      $fatal(1, "frame_store %m: queued flag %0d with pointers %0d and %0d", queued, queue_write, queue_read);
`endif

  always_ff @(posedge clk)
    if (loaded) queue[queue_write[1:0]] <= ram_data;

endmodule
