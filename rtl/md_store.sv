// Tile store: five single-port banks (CUR, PSE, PSO, PRE, PRO), each split into a
// 256x128 macro for the upper eight bits of every sample and a 256x32 macro for the
// lower two. A bank writes in a write cycle when the fill port has a word for it, and
// otherwise reads at the fetch address. Its macros are enabled only for a read or a write.
module md_store (
  input  logic         clk,

  // read, stage A
  input  logic         rd_valid,
  input  logic [7:0]   rd_cur_addr,
  input  logic [7:0]   rd_even_addr,
  input  logic [7:0]   rd_odd_addr,

  // read data, stage S
  output logic [159:0] rd_cur,
  output logic [159:0] rd_pse,
  output logic [159:0] rd_pso,
  output logic [159:0] rd_pre,
  output logic [159:0] rd_pro,

  // write, bit order {PRO, PRE, PSO, PSE, CUR}
  input  logic         wr_cycle,
  input  logic [4:0]   wr_en,
  input  logic [7:0]   wr_addr_cur,
  input  logic [7:0]   wr_addr_pse,
  input  logic [7:0]   wr_addr_pso,
  input  logic [7:0]   wr_addr_pre,
  input  logic [7:0]   wr_addr_pro,
  input  logic [159:0] wr_data_cur,
  input  logic [159:0] wr_data_pse,
  input  logic [159:0] wr_data_pso,
  input  logic [159:0] wr_data_pre,
  input  logic [159:0] wr_data_pro
);

  localparam int CUR = 0;
  localparam int PSE = 1;
  localparam int PSO = 2;
  localparam int PRE = 3;
  localparam int PRO = 4;

  logic [4:0][7:0]   read_addr;
  logic [4:0][7:0]   write_addr;
  logic [4:0][159:0] write_data;
  logic [4:0][159:0] read_data;

  logic [4:0]        ce;
  logic [4:0][7:0]   addr;
  logic [4:0][127:0] hi_wdata;
  logic [4:0][31:0]  lo_wdata;
  logic [4:0][127:0] hi_rdata;
  logic [4:0][31:0]  lo_rdata;

  // bank order
  assign read_addr[CUR] = rd_cur_addr;
  assign read_addr[PSE] = rd_even_addr;
  assign read_addr[PSO] = rd_odd_addr;
  assign read_addr[PRE] = rd_even_addr;
  assign read_addr[PRO] = rd_odd_addr;

  assign write_addr[CUR] = wr_addr_cur;
  assign write_addr[PSE] = wr_addr_pse;
  assign write_addr[PSO] = wr_addr_pso;
  assign write_addr[PRE] = wr_addr_pre;
  assign write_addr[PRO] = wr_addr_pro;

  assign write_data[CUR] = wr_data_cur;
  assign write_data[PSE] = wr_data_pse;
  assign write_data[PSO] = wr_data_pso;
  assign write_data[PRE] = wr_data_pre;
  assign write_data[PRO] = wr_data_pro;

  // address mux and enables
  for (genvar b = 0; b < 5; b++) begin : g_bank
    assign addr[b] = wr_cycle ? write_addr[b] : read_addr[b];
    assign ce[b] = rd_valid | wr_en[b];

    // sample split and join
    for (genvar i = 0; i < 16; i++) begin : g_sample
      assign hi_wdata[b][8*i +: 8] = write_data[b][10*i+2 +: 8];
      assign lo_wdata[b][2*i +: 2] = write_data[b][10*i +: 2];
      assign read_data[b][10*i +: 10] = {hi_rdata[b][8*i +: 8], lo_rdata[b][2*i +: 2]};
    end
  end

  assign rd_cur = read_data[CUR];
  assign rd_pse = read_data[PSE];
  assign rd_pso = read_data[PSO];
  assign rd_pre = read_data[PRE];
  assign rd_pro = read_data[PRO];

  // macros
  md_sram_hi u_cur_hi (
    .clk   (clk),
    .ce    (ce[CUR]),
    .we    (wr_en[CUR]),
    .addr  (addr[CUR]),
    .wdata (hi_wdata[CUR]),
    .rdata (hi_rdata[CUR])
  );

  md_sram_lo u_cur_lo (
    .clk   (clk),
    .ce    (ce[CUR]),
    .we    (wr_en[CUR]),
    .addr  (addr[CUR]),
    .wdata (lo_wdata[CUR]),
    .rdata (lo_rdata[CUR])
  );

  md_sram_hi u_pse_hi (
    .clk   (clk),
    .ce    (ce[PSE]),
    .we    (wr_en[PSE]),
    .addr  (addr[PSE]),
    .wdata (hi_wdata[PSE]),
    .rdata (hi_rdata[PSE])
  );

  md_sram_lo u_pse_lo (
    .clk   (clk),
    .ce    (ce[PSE]),
    .we    (wr_en[PSE]),
    .addr  (addr[PSE]),
    .wdata (lo_wdata[PSE]),
    .rdata (lo_rdata[PSE])
  );

  md_sram_hi u_pso_hi (
    .clk   (clk),
    .ce    (ce[PSO]),
    .we    (wr_en[PSO]),
    .addr  (addr[PSO]),
    .wdata (hi_wdata[PSO]),
    .rdata (hi_rdata[PSO])
  );

  md_sram_lo u_pso_lo (
    .clk   (clk),
    .ce    (ce[PSO]),
    .we    (wr_en[PSO]),
    .addr  (addr[PSO]),
    .wdata (lo_wdata[PSO]),
    .rdata (lo_rdata[PSO])
  );

  md_sram_hi u_pre_hi (
    .clk   (clk),
    .ce    (ce[PRE]),
    .we    (wr_en[PRE]),
    .addr  (addr[PRE]),
    .wdata (hi_wdata[PRE]),
    .rdata (hi_rdata[PRE])
  );

  md_sram_lo u_pre_lo (
    .clk   (clk),
    .ce    (ce[PRE]),
    .we    (wr_en[PRE]),
    .addr  (addr[PRE]),
    .wdata (lo_wdata[PRE]),
    .rdata (lo_rdata[PRE])
  );

  md_sram_hi u_pro_hi (
    .clk   (clk),
    .ce    (ce[PRO]),
    .we    (wr_en[PRO]),
    .addr  (addr[PRO]),
    .wdata (hi_wdata[PRO]),
    .rdata (hi_rdata[PRO])
  );

  md_sram_lo u_pro_lo (
    .clk   (clk),
    .ce    (ce[PRO]),
    .we    (wr_en[PRO]),
    .addr  (addr[PRO]),
    .wdata (lo_wdata[PRO]),
    .rdata (lo_rdata[PRO])
  );

endmodule
