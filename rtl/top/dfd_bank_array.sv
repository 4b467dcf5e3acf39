// Tile bank array: left banks L0 to L5 and right banks R0 to R5, both tile slots in each
module dfd_bank_array (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        pin_rst_n,
    input  logic        scan_en,
    input  logic [11:0] read_request,
    input  logic [7:0]  read_address [12],
    input  logic [11:0] write_select,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    output logic [71:0] window [12]
);

  for (genvar bank = 0; bank < 12; bank++) begin : g_bank
    dfd_bank_queue u_bank (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .pin_rst_n    (pin_rst_n),
        .scan_en      (scan_en),
        .read_request (read_request[bank]),
        .read_address (read_address[bank]),
        .write_request(write_select[bank]),
        .write_address(write_address),
        .write_data   (write_data),
        .window       (window[bank])
    );
  end

endmodule
