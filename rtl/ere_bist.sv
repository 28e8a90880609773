// =============================================================================
// ere_bist.sv: March C- controller for one memory group
// =============================================================================

module ere_bist
  import ere_pkg::*;
#(
  parameter int DEPTH        = 64,
  parameter int ADDRESS_BITS = 6,
  parameter int COUNT        = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             start,
  output bist_control_t    control,
  input  logic [COUNT-1:0] mismatch,

  output logic             done,
  output logic             running,
  output logic [COUNT-1:0] fail
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // One operation is issued per cycle in march order. A read is compared one
  // cycle after it is issued, while the next operations go on, so the run
  // takes ten passes of the depth. The write of an address always follows its
  // read by one cycle, so no address is read on the edge it is written.
  localparam logic [2:0]              ELEMENT_LAST = 3'd5;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_LAST = ADDRESS_BITS'(DEPTH - 1);

  logic                    active;
  logic [2:0]              element;
  logic                    write_phase;
  logic [ADDRESS_BITS-1:0] address;

  logic                    descending;
  logic                    has_read;
  logic                    has_write;
  logic                    read_value;
  logic                    write_value;
  logic                    element_end;

  logic                    issue_read;
  logic                    issue_write;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic                    issue_value;
  logic                    issue_expect;
  logic                    compare;
  logic                    expect_value;
  logic                    check;

  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign has_read    = element != 3'd0;
  assign has_write   = element != ELEMENT_LAST;
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign element_end = descending ? (address == '0) : (address == ADDRESS_LAST);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      active      <= 1'b0;
      element     <= '0;
      write_phase <= 1'b0;
      address     <= '0;
    end else if (start) begin
      active      <= 1'b1;
      element     <= '0;
      write_phase <= 1'b1;
      address     <= '0;
    end else if (active) begin
      if (!write_phase && has_write) begin
        write_phase <= 1'b1;
      end else if (!element_end) begin
        write_phase <= !has_read;
        address     <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == ELEMENT_LAST) begin
        active <= 1'b0;
      end else begin
        element     <= element + 3'd1;
        write_phase <= 1'b0;
        address     <= ((element == 3'd2) || (element == 3'd3)) ? ADDRESS_LAST : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Collar controls
  // ---------------------------------------------------------------------------
  // Read in cycle t, compare in t+1, mismatch registered by the collar and
  // seen here in t+2, when check is high.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_read  <= 1'b0;
      issue_write <= 1'b0;
      compare     <= 1'b0;
      check       <= 1'b0;
    end else begin
      issue_read  <= active && !write_phase;
      issue_write <= active && write_phase;
      compare     <= issue_read;
      check       <= compare;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= address;
    issue_value   <= write_value;
    issue_expect  <= read_value;
    expect_value  <= issue_expect;
  end

  always_comb begin
    control               = '0;
    control.read          = issue_read;
    control.read_address  = 7'(issue_address);
    control.write         = issue_write;
    control.write_address = 7'(issue_address);
    control.write_value   = issue_value;
    control.compare       = compare;
    control.expect_value  = expect_value;
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= '0;
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
      fail    <= '0;
    end else begin
      if (check) begin
        fail <= fail | mismatch;
      end
      if (running && !active && !issue_read && !compare && !check) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

endmodule
