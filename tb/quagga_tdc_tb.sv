module quagga_tdc_tb;

  logic clk_core;
  logic clk_bx;
  logic clk_ro;
  logic pclk;
  logic rst_core_n;
  logic rst_ro_n;
  logic presetn;
  logic [31:0] hit_lead;
  logic [159:0] hit_lead_fine;
  logic [31:0] hit_trail;
  logic [159:0] hit_trail_fine;
  logic trg_l1a;
  logic trg_bcr;
  logic trg_ecr;
  logic [15:0] ro_data;
  logic ro_valid;
  logic ro_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  quagga_tdc dut (
    .clk_core(clk_core),
    .clk_bx(clk_bx),
    .clk_ro(clk_ro),
    .pclk(pclk),
    .rst_core_n(rst_core_n),
    .rst_ro_n(rst_ro_n),
    .presetn(presetn),
    .hit_lead(hit_lead),
    .hit_lead_fine(hit_lead_fine),
    .hit_trail(hit_trail),
    .hit_trail_fine(hit_trail_fine),
    .trg_l1a(trg_l1a),
    .trg_bcr(trg_bcr),
    .trg_ecr(trg_ecr),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "tdc_base.svh"
  `include "tdc_config.svh"
  `include "tdc_hits.svh"
  `include "tdc_triggers.svh"
  `include "tdc_readout.svh"
  `include "tdc_scoreboard.svh"
  `include "tdc_control.svh"
  `include "tdc_tests.svh"
  `include "tdc_rate.svh"
  `include "tdc_reset_release.svh"

  initial begin
    initialize();
    fork
      clock_core_process();
      clock_ro_process();
      clock_apb_process();
      hit_driver_process();
      trigger_driver_process();
      traffic_process();
      readout_process();
      model_process();
    join_none
    run_test();
  end

endmodule
