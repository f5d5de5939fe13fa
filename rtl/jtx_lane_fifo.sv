// Eight-word lane FIFO from lclk to wclk, started by the shared lane run flag.
module jtx_lane_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        test_enable,
  input  logic        lane_run,           // from the framer, on write_clk
  input  logic [39:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_run,           // lane_run synchronized to read_clk
  output logic [39:0] read_data
);

  // WRITE SIDE
  logic [2:0]  write_pointer;
  logic [39:0] entry [8];

  always_ff @(posedge write_clk) begin
    if (lane_run) begin
      write_pointer <= write_pointer + 3'd1;
    end else begin
      write_pointer <= '0;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [39:0] held;

    jtx_clock_gate entry_gate (
      .clk         (write_clk),
      .enable      ((write_pointer == 3'(index)) | write_reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_data;
    end

    assign entry[index] = held;
  end

  // READ SIDE
  logic       armed;          // run flag seen low since the read-side reset
  logic       running;
  logic [2:0] read_pointer;

  // The reader waits for the run flag to be low once, because a short read-side reset can end before the writer has restarted.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else begin
      armed <= armed | ~read_run;
      running <= armed & read_run;
    end
  end

  always_ff @(posedge read_clk) begin
    if (running) begin
      read_pointer <= read_pointer + 3'd1;
    end else begin
      read_pointer <= '0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset || !running) begin
      read_data <= '0;
    end else begin
      read_data <= entry[read_pointer];
    end
  end

endmodule
