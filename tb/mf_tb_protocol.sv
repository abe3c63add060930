// ==========================================================================
// mf_tb_protocol.sv : port protocol assertions of altmuhl_mf
// ==========================================================================

`timescale 1ns/1ps

module mf_tb_protocol (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_checks_on,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tdest,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic [15:0]  s_axis_ctx_ready,
  input  logic [255:0] m_axis_tdata,
  input  logic         m_axis_tlast,
  input  logic [3:0]   m_axis_tdest,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_checks_on,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  // ------------------------------------------------------------------------
  // Egress stream
  // ------------------------------------------------------------------------

  m_axis_hold: assert property (
    @(posedge clk) disable iff (!rst_n)
    m_axis_tvalid && !m_axis_tready |=>
      m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast) && $stable(m_axis_tdest))
    else $error("m_axis record changed or withdrawn while stalled");

  m_axis_sideband: assert property (
    @(posedge clk) disable iff (!rst_n || !core_checks_on)
    m_axis_tvalid |-> m_axis_tdest == m_axis_tdata[3:0] && m_axis_tlast == m_axis_tdata[7])
    else $error("m_axis_tdest or m_axis_tlast disagrees with the record");

  m_axis_known: assert property (
    @(posedge clk) disable iff (!core_checks_on)
    m_axis_tvalid |-> !$isunknown({m_axis_tdata, m_axis_tlast, m_axis_tdest}))
    else $error("m_axis record holds unknown bits");

  // ------------------------------------------------------------------------
  // Ingress stream (bench side)
  // ------------------------------------------------------------------------

  s_axis_hold: assert property (
    @(posedge clk) disable iff (!rst_n)
    s_axis_tvalid && !s_axis_tready |=>
      s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tkeep) &&
      $stable(s_axis_tlast) && $stable(s_axis_tdest))
    else $error("bench changed an ingress beat while it was stalled");

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  int core_reset_cycles = 0;
  int apb_reset_cycles  = 0;

  always @(posedge clk)
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;

  always @(posedge apb_pclk)
    apb_reset_cycles <= apb_presetn ? 0 : apb_reset_cycles + 1;

  // The reset reaches the port registers through a synchronizer, so the
  // ports are judged from the sixth cycle of reset.
  core_reset_closed: assert property (
    @(posedge clk)
    core_reset_cycles >= 6 |-> !s_axis_tready && s_axis_ctx_ready == 16'h0000 && !m_axis_tvalid)
    else $error("a stream port is open during a core reset");

  core_known: assert property (
    @(posedge clk) disable iff (!core_checks_on)
    !$isunknown({s_axis_tready, s_axis_ctx_ready, m_axis_tvalid}))
    else $error("unknown value on a core-domain control output");

  // ------------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------------

  apb_reset_not_ready: assert property (
    @(posedge apb_pclk)
    apb_reset_cycles >= 5 |-> !apb_pready)
    else $error("apb_pready high during an APB reset");

  apb_known: assert property (
    @(posedge apb_pclk) disable iff (!apb_checks_on)
    !$isunknown({apb_pready, apb_pslverr}))
    else $error("unknown value on apb_pready or apb_pslverr");

  apb_response_known: assert property (
    @(posedge apb_pclk) disable iff (!apb_checks_on)
    apb_psel && apb_penable && apb_pready |->
      !$isunknown(apb_pslverr) && (apb_pwrite || !$isunknown(apb_prdata)))
    else $error("unknown APB response");

  apb_ready_held: assert property (
    @(posedge apb_pclk) disable iff (!apb_presetn)
    apb_psel && !apb_penable |=> apb_psel && apb_penable)
    else $error("bench broke the APB setup-to-access sequence");

endmodule
