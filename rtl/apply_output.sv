// ------------------------------------------------------------------
// apply_output.sv - output FIFO and IFFT port register
// ------------------------------------------------------------------
module apply_output #(
  parameter int DEPTH = 17
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  input  logic        ifft_ready,
  output logic        ifft_valid,
  output logic        ifft_first,
  output logic [31:0] ifft_data,
  output logic        backlog
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // A packed array, so that synthesis keeps these as named registers and does not fold the read pointer into a
  // memory read port.
  logic [DEPTH-1:0][32:0]  storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    port_load;
  logic                    fifo_read;
  logic                    fifo_write;
  logic                    port_valid_q;
  logic                    port_first_q;
  logic [31:0]             port_data_q;

  assign empty      = (count == '0);
  assign port_load  = ifft_ready | ~port_valid_q;
  assign fifo_read  = port_load & ~empty;
  assign fifo_write = in_valid & ~(port_load & empty);

  // ---------------------------------------------------------------
  // FIFO storage
  // ---------------------------------------------------------------
  // The incoming sample is written at the write pointer whether or not
  // it bypasses the FIFO. That slot is free, so the storage enables do
  // not depend on ifft_ready and that input keeps a small load.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      storage[write_pointer] <= {in_first, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      case ({fifo_write, fifo_read})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------
  logic [32:0] head;

  assign head = storage[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_first_q <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= ~empty | in_valid;
      port_first_q <= empty ? (in_valid & in_first) : head[32];
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data_q <= empty ? in_data : head[31:0];
    end
  end

  assign ifft_valid = port_valid_q;
  assign ifft_first = port_first_q;
  assign ifft_data  = port_data_q;

  // Samples waiting behind the port register, or a port register that
  // the IFFT refuses in this cycle.
  assign backlog = ~empty | (port_valid_q & ~ifft_ready);

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_write && !fifo_read && count == COUNT_BITS'(DEPTH)));

endmodule
