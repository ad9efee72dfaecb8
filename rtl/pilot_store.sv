// ------------------------------------------------------------------
// pilot_store.sv - pilot sum macros and their port select
// ------------------------------------------------------------------

module pilot_store (
    input  logic         clk,
    input  logic         acc_rd_en,
    input  logic         acc_wr_en,
    input  logic [7:0]   acc_addr,
    input  logic [639:0] acc_wr_data,
    input  logic         inv_rd_en,
    input  logic [7:0]   inv_rd_addr,
    output logic [639:0] pst_rd_data
);

    // The accumulator and the inversion engine never access the store in
    // the same cycle, so the address is selected by the enables alone.
    logic       acc_access;
    logic       enable;
    logic [7:0] address;

    assign acc_access = acc_rd_en | acc_wr_en;
    assign enable     = acc_access | inv_rd_en;
    assign address    = acc_access ? acc_addr : inv_rd_addr;

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    sram_256x128 u_pilot0 (
        .clk   (clk),
        .ce    (enable),
        .we    (acc_wr_en),
        .addr  (address),
        .wdata (acc_wr_data[127:0]),
        .rdata (pst_rd_data[127:0])
    );

    sram_256x128 u_pilot1 (
        .clk   (clk),
        .ce    (enable),
        .we    (acc_wr_en),
        .addr  (address),
        .wdata (acc_wr_data[255:128]),
        .rdata (pst_rd_data[255:128])
    );

    sram_256x128 u_pilot2 (
        .clk   (clk),
        .ce    (enable),
        .we    (acc_wr_en),
        .addr  (address),
        .wdata (acc_wr_data[383:256]),
        .rdata (pst_rd_data[383:256])
    );

    sram_256x128 u_pilot3 (
        .clk   (clk),
        .ce    (enable),
        .we    (acc_wr_en),
        .addr  (address),
        .wdata (acc_wr_data[511:384]),
        .rdata (pst_rd_data[511:384])
    );

    sram_256x128 u_pilot4 (
        .clk   (clk),
        .ce    (enable),
        .we    (acc_wr_en),
        .addr  (address),
        .wdata (acc_wr_data[639:512]),
        .rdata (pst_rd_data[639:512])
    );

endmodule
