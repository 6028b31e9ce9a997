// Proc-domain registers behind the register bridge. The link mask and the
// masked-frame counters are answered in the cycle of the request. A cut-set
// access is handed to the decision unit's host port and answered when that
// port is done, which takes up to 23 proc cycles because the port waits for
// the free cycles of the decision window.
module proc_registers #(
  parameter int LINKS = 6
) (
  input  logic                   clk,
  input  logic [2:0]             reset,

  input  logic                   request,
  input  logic                   write,
  input  logic [20:0]            address,
  input  logic [31:0]            write_data,
  output logic                   done,
  output logic [2:0]             status,
  output logic [31:0]            read_data,

  output logic [LINKS-1:0]       link_mask_force,
  input  logic [LINKS-1:0]       masked_frame,

  output logic                   cut_request,
  output logic                   cut_write,
  output logic [3:0]             cut_address,
  output logic [31:0]            cut_write_data,
  input  logic                   cut_done,
  input  logic [31:0]            cut_read_data,
  input  logic                   cut_uncorrectable,

  output logic [LINKS+1:0]       mismatch
);

  localparam logic [2:0] STATUS_DONE          = 3'd0;
  localparam logic [2:0] STATUS_UNKNOWN       = 3'd1;
  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd4;

  // decode
  logic       is_cut;
  logic       is_mask;
  logic       is_counter;
  logic [2:0] link;

  assign link       = 3'(address[4:0] - 5'h11);
  assign is_cut     = address[20:5] == 16'h1000 && !address[4];
  assign is_mask    = address == 21'h020010;
  assign is_counter = address[20:5] == 16'h1000 && address[4:0] >= 5'h11
                   && address[4:0] <= 5'(5'h10 + LINKS);

  // Lane-table addresses (bit 20) are answered as not decoded until the lanes
  // have a host port.

  // cut access, held at the host port until it is done
  logic busy;
  logic busy_next;

  assign busy_next = busy ? !cut_done : request && is_cut;

  tmr_reg #(.WIDTH(1), .INIT(1'b0), .RESETTABLE(1'b1)) busy_register (
    .clk, .reset, .write_enable(1'b1), .write_data(busy_next),
    .value(busy), .mismatch(mismatch[LINKS+1])
  );

  logic        cut_write_held;
  logic [3:0]  cut_address_held;
  logic [31:0] cut_data_held;

  initial begin
    cut_write_held   = 1'b0;
    cut_address_held = '0;
    cut_data_held    = '0;
  end

  always_ff @(posedge clk)
    if (request && is_cut) begin
      cut_write_held   <= write;
      cut_address_held <= address[3:0];
      cut_data_held    <= write_data;
    end

  assign cut_request    = busy;
  assign cut_write      = cut_write_held;
  assign cut_address    = cut_address_held;
  assign cut_write_data = cut_data_held;

  // link mask
  logic mask_write;

  assign mask_write = request && write && is_mask;

  tmr_reg #(.WIDTH(LINKS), .INIT('0), .RESETTABLE(1'b0)) mask_register (
    .clk, .reset, .write_enable(mask_write), .write_data(write_data[LINKS-1:0]),
    .value(link_mask_force), .mismatch(mismatch[0])
  );

  // masked-frame counters, saturating, kept through a proc reset
  logic [LINKS-1:0][15:0] masked_count;
  logic [LINKS-1:0][15:0] masked_next;

  for (genvar l = 0; l < LINKS; l++) begin : g_counter
    logic clear;

    assign clear          = request && write && is_counter && int'(link) == l;
    assign masked_next[l] = clear ? 16'(masked_frame[l])
                          : masked_frame[l] && masked_count[l] != '1 ? masked_count[l] + 16'd1
                          : masked_count[l];

    tmr_reg #(.WIDTH(16), .INIT('0), .RESETTABLE(1'b0)) counter (
      .clk, .reset, .write_enable(1'b1), .write_data(masked_next[l]),
      .value(masked_count[l]), .mismatch(mismatch[l+1])
    );
  end

  // answer
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (is_mask)
      register_data = 32'(mask_write ? write_data[LINKS-1:0] : link_mask_force);
    else if (is_counter)
      register_data = 32'(write ? 16'(masked_frame[link]) : masked_count[link]);
  end

  always_comb
    if (busy) begin
      done      = cut_done;
      status    = cut_uncorrectable ? STATUS_UNCORRECTABLE : STATUS_DONE;
      read_data = cut_read_data;
    end else begin
      done      = request && !is_cut;
      status    = is_mask || is_counter ? STATUS_DONE : STATUS_UNKNOWN;
      read_data = register_data;
    end

endmodule
