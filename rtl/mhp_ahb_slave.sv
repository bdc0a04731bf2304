module mhp_ahb_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        bridge_raise,
  output logic        bridge_drop,
  output logic        bridge_write,
  output logic [3:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_core_reset,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_BRIDGE,
    REQUEST,
    ERROR_FIRST,
    FINISH
  } state_t;

  // port registers, loaded in every cycle with no reset
  logic [3:0]  port_addr;
  logic        port_write;
  logic [2:0]  port_size;
  logic [31:0] port_wdata;

  always_ff @(posedge clk) begin
    port_addr <= ahb_haddr[5:2];
    port_write <= ahb_hwrite;
    port_size <= ahb_hsize;
    port_wdata <= ahb_hwdata;
  end

  // transfer state, the address phase being seen only in states with hreadyout high
  state_t state;
  logic   address_phase;
  logic   transfer_error;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_error = (port_size != 3'd2) | bridge_core_reset;

  // the address phase is decoded from the port registers in a first wait state, because the
  // address pins already carry the next transfer by the time the request is raised
  logic [3:0] transfer_addr;
  logic       transfer_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_addr <= 4'd0;
      transfer_write <= 1'b0;
    end else if (state == DECODE) begin
      transfer_addr <= port_addr;
      transfer_write <= port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        DECODE: begin
          if (transfer_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            state <= WAIT_BRIDGE;
          end
        end
        WAIT_BRIDGE: begin
          if (bridge_core_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!bridge_ack) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (bridge_ack) begin
            state <= FINISH;
            ahb_hreadyout <= 1'b1;
          end else if (bridge_core_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= FINISH;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (address_phase) begin
            state <= DECODE;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
          end
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // bridge request, raised only once the acknowledge of the last one is low
  assign bridge_raise = (state == WAIT_BRIDGE) & ~bridge_core_reset & ~bridge_ack;
  assign bridge_drop = (state == REQUEST) & (bridge_ack | bridge_core_reset);
  assign bridge_write = transfer_write;
  assign bridge_addr = transfer_addr;
  assign bridge_wdata = port_wdata;

  assign ahb_hrdata = bridge_rdata;

endmodule
