// AHB-Lite slave that checks each transfer and hands it to the register bridge.
module ahb_slave (
  input  logic        hclk,
  input  logic        reset_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // BRIDGE
  output logic        request_valid,
  output logic [13:0] request_address,      // word address
  output logic        request_write,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  typedef enum logic [1:0] {
    READY,
    REQUEST,
    ERROR
  } state_t;

  state_t state;

  logic   transfer;
  logic   global_hit;
  logic   channel_hit;
  logic   counter_hit;
  logic   log_hit;
  logic   legal;

  // ADDRESS PHASE
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  assign global_hit  = ahb_haddr[15:5] == 11'd0;
  assign channel_hit = ahb_haddr[15:11] == 5'd0 && ahb_haddr[10:8] != 3'd0 && ahb_haddr[10:8] <= 3'd4 && ahb_haddr[7:5] == 3'd0;
  assign counter_hit = ahb_haddr[15:12] == 4'b0100;
  assign log_hit     = ahb_haddr[15:13] == 3'b100;

  assign legal = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && (global_hit || channel_hit || counter_hit || log_hit);

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        READY: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            if (legal) begin
              state <= REQUEST;
            end else begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end
          end
        end

        REQUEST: begin
          if (response_valid) begin
            if (response_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= READY;
              ahb_hreadyout <= 1'b1;
              if (!request_write) begin
                ahb_hrdata <= response_read_data;
              end
            end
          end
        end

        // ERROR, second cycle next
        default: begin
          state <= READY;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  assign request_valid = state == REQUEST;

  // HELD REQUEST
  // The core side can still capture the address and direction for a few edges after the request
  // drops, so they have no reset and change only when a new transfer is taken.
  always_ff @(posedge hclk) begin
    if (reset_n && state == READY && transfer) begin
      request_address <= ahb_haddr[15:2];
      request_write <= ahb_hwrite;
    end
  end

endmodule
