// =============================================================================
// iocb_tb_apb_master.sv : APB requester for the register file
// =============================================================================

`timescale 1ns/1ps

module iocb_tb_apb_master
  import iocb_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;

  int         wait_states;
  logic [2:0] prot_pattern;
  logic       back_to_back;
  realtime    last_end;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    wait_states = 0;
    prot_pattern = 3'b000;
    back_to_back = 1'b0;
    last_end = -1.0;
  end

  always @(negedge presetn) begin
    psel <= 1'b0;
    penable <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // One access
  // ---------------------------------------------------------------------------
  // A reset of the APB side during the access ends it at once with cut set.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [3:0] strobe, output logic [31:0] rdata,
                        output logic slverr, output logic cut);
    rdata = '0;
    slverr = 1'b0;
    cut = 1'b0;
    wait_states = 0;
    if (!presetn) begin
      cut = 1'b1;
      return;
    end

    // Setup phase, at once after the last access when back to back
    if (!(back_to_back && last_end == $realtime))
      @(posedge pclk);
    if (!presetn) begin
      cut = 1'b1;
      return;
    end
    prot_pattern = prot_pattern + 3'd3;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? wdata : 32'hDEAD_BEEF;
    pstrb <= write ? strobe : 4'b0000;
    pprot <= prot_pattern;

    // Access phase
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      cut = 1'b1;
      return;
    end
    penable <= 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        cut = 1'b1;
        return;
      end
      if ($isunknown(pready))
        bench_error($sformatf("APB: pready unknown during access to %h", addr));
      if (pready === 1'b1)
        break;
      wait_states++;
      if (wait_states > WAIT_LIMIT) begin
        bench_error($sformatf("APB: access to %h not answered after %0d pclk cycles", addr, WAIT_LIMIT));
        cut = 1'b1;
        break;
      end
    end
    rdata = prdata;
    slverr = pslverr;
    if ($isunknown(pslverr))
      bench_error($sformatf("APB: pslverr unknown at the end of the access to %h", addr));
    if (!write && !slverr && $isunknown(prdata))
      bench_error($sformatf("APB: prdata unknown at the end of the read of %h", addr));
    psel <= 1'b0;
    penable <= 1'b0;
    last_end = $realtime;
  endtask

endmodule
