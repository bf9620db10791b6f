// Four-phase request and acknowledge that carries one register access from hclk to core_clk and back.
module register_bridge (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hclk_reset_n,
  input  logic        request_valid,
  input  logic [13:0] request_address,      // held by the AHB slave from the request on, through an hclk reset too
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        access_valid,
  output logic [13:0] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        request;
  logic [31:0] write_data;
  logic        acknowledge_synchronized;

  logic        request_synchronized;
  logic        acknowledge;
  logic        busy;
  logic        abandoned;
  logic        result_error;
  logic [31:0] result_data;

  // HCLK REQUEST
  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_synchronizer (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_synchronized)
  );

  // A new request waits until the acknowledge of the previous one has dropped, which also covers an access left behind by an hclk reset.
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      request <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_read_data <= '0;
    end else begin
      response_valid <= 1'b0;

      if (!request && !acknowledge_synchronized && request_valid) begin
        request <= 1'b1;
      end

      if (request && acknowledge_synchronized) begin
        request <= 1'b0;
        response_valid <= 1'b1;
        response_error <= result_error;
        response_read_data <= result_data;
      end
    end
  end

  // Like the address and direction, the write data is held through an hclk reset, because the
  // core side may capture it in the edges after the request drops.
  always_ff @(posedge hclk) begin
    if (hclk_reset_n && !request && !acknowledge_synchronized && request_valid) begin
      write_data <= request_write_data;
    end
  end

  // CORE ACKNOWLEDGE
  synchronizer #(
    .WIDTH(1)
  ) u_request_synchronizer (
    .clk(core_clk),
    .d(request),
    .q(request_synchronized)
  );

  // The result only changes while acknowledge is 0, so hclk never samples it mid-change. In core reset every request is answered at once with ERROR.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= request_synchronized;
      busy <= 1'b0;
      abandoned <= 1'b0;
      access_valid <= 1'b0;
      access_address <= '0;
      access_write <= 1'b0;
      access_write_data <= '0;
      if (!acknowledge) begin
        result_error <= 1'b1;
        result_data <= '0;
      end
    end else begin
      access_valid <= 1'b0;

      if (!busy && !acknowledge && request_synchronized) begin
        busy <= 1'b1;
        abandoned <= 1'b0;
        access_valid <= 1'b1;
        access_address <= request_address;
        access_write <= request_write;
        access_write_data <= write_data;
      end

      // An hclk reset drops the request under a running access, which then ends without an acknowledge.
      if (busy && !request_synchronized) begin
        abandoned <= 1'b1;
      end

      if (busy && access_done) begin
        busy <= 1'b0;
        if (!abandoned && request_synchronized) begin
          acknowledge <= 1'b1;
          result_error <= 1'b0;
          result_data <= access_read_data;
        end
      end

      if (acknowledge && !request_synchronized) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
