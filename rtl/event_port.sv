// ============================================================================
// event_port.sv : event record port on the memory clock
// ============================================================================

module event_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_record,
  output logic        in_ready,
  output logic        delivered,
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [63:0] ev_data
);

  // ev_ready arrives late in the cycle, so it only steers the output
  // register and a one-record skid register behind it.

  logic        out_valid;
  logic        skid_valid;
  logic [63:0] skid_record;
  logic        accept;
  logic        out_free;

  assign ev_valid = out_valid & rst_n;
  assign in_ready = !skid_valid;
  assign accept   = in_valid && in_ready;
  assign out_free = !ev_valid || ev_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      delivered  <= 1'b0;
    end else begin
      delivered <= ev_valid && ev_ready;
      if (out_free) begin
        out_valid  <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data registers, ev_data cleared in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_data <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        ev_data <= skid_record;
      end else if (accept) begin
        ev_data <= in_record;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && accept) begin
      skid_record <= in_record;
    end
  end

endmodule
