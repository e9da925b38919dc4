module cqs_rsp_buffer
  import cqs_pkg::*;
(
  input  logic   core_clk,

  input  logic   write_valid,
  input  index_t write_index,
  input  entry_t write_entry,
  input  logic   read_valid,
  input  index_t read_index,
  output entry_t read_entry
);

  // entries alternate between the macros by index bit 0
  logic [1:0]        ce;
  logic [1:0]        we;
  logic [1:0][7:0]   address;
  logic [1:0][127:0] rdata;
  logic              read_macro;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      we[m] = write_valid & (write_index[0] == m[0]);
      ce[m] = we[m] | (read_valid & (read_index[0] == m[0]));
      address[m] = we[m] ? write_index[8:1] : read_index[8:1];
    end
  end

  cqs_sram_256x128 u_rsp_ram [1:0] (
    .clk   (core_clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (write_entry),
    .rdata (rdata)
  );

  always_ff @(posedge core_clk) begin
    read_macro <= read_index[0];
  end

  assign read_entry = entry_t'(rdata[read_macro]);

  always_ff @(posedge core_clk) begin
    assert (!(write_valid & read_valid & (write_index[0] == read_index[0])))
      else $error("read and write on one response-buffer macro");
  end

endmodule
