// Host write port, write buffer and encoder of the transmit path.
module write_buffer
  import secded_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      tx_enable,
  input  logic                      host_wr_valid,
  output logic                      host_wr_ready,
  input  logic [127:0]              host_wr_data,
  output logic [1:0][CODE_BITS-1:0] codeword,
  output logic                      tx_stopped
);

  // Four bits count every depth from 4 to 12.
  localparam int COUNT_BITS = 4;

  logic                       input_valid;
  logic [127:0]               input_data;
  logic [DEPTH-1:0]           write_select;
  logic [DEPTH-1:0]           read_select;
  logic [COUNT_BITS-1:0]      count;
  logic                       codeword_valid;
  logic                       accept;
  logic                       reading;
  logic [COUNT_BITS-1:0]      count_next;
  logic [COUNT_BITS:0]        queued_next;
  logic [DEPTH-1:0]           entry_clock;
  logic [127:0]               entry [DEPTH];
  logic [127:0]               read_data;
  logic [1:0][CHECK_BITS-1:0] check;

  // HOST INPUT REGISTER
  assign accept = host_wr_valid & host_wr_ready;

  always_ff @(posedge clk) begin
    input_data <= host_wr_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // BUFFER ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (input_valid & write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[i])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= input_data;
    end

    assign entry[i] = stored;
  end

  // POINTERS AND COUNT
  assign reading = count != '0;
  assign count_next = count + COUNT_BITS'(input_valid) - COUNT_BITS'(reading);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (input_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (reading) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // READY AND STOPPED
  // Ready looks one beat ahead, so a beat accepted next finds at most three queued before it.
  // Stopped also waits for ready to fall, because a beat can still be accepted in the cycle after transmit is disabled.
  assign queued_next = {1'b0, count_next} + (COUNT_BITS+1)'(accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_wr_ready <= 1'b0;
      tx_stopped <= 1'b0;
    end else begin
      host_wr_ready <= tx_enable & (queued_next <= (COUNT_BITS+1)'(3));
      tx_stopped <= !tx_enable & (tx_stopped | (!host_wr_ready & !input_valid & !reading & !codeword_valid));
    end
  end

  // OLDEST ENTRY
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (entry[i] & {128{read_select[i]}});
    end
  end

  // ENCODE
  for (genvar g = 0; g < 2; g++) begin : g_encoder
    secded_encoder u_encoder (
      .data (read_data[64*g +: 64]),
      .check(check[g])
    );
  end

  // An empty cycle loads the all-zero codeword, which is the idle beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      codeword <= '0;
      codeword_valid <= 1'b0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        codeword[g] <= reading ? {check[g], read_data[64*g +: 64]} : '0;
      end
      codeword_valid <= reading;
    end
  end

endmodule
