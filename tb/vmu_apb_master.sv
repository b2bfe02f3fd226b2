module vmu_apb_master
  import vmu_ref_pkg::*;
(
  input  logic pclk,
  input  logic presetn,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr
);

  localparam int WAIT_LIMIT = 400;
  localparam real DRIVE_DELAY = 1.0;    // ns after the pclk edge

  logic sel = 0;
  logic enable = 0;
  int edges_out_of_reset = 0;

  always @(posedge pclk) begin
    edges_out_of_reset <= presetn ? edges_out_of_reset + 1 : 0;
  end

  // The master is reset with the APB domain, so its transfer ends with presetn.
  assign psel = sel && presetn;
  assign penable = enable && presetn;

  // One transfer of the oldest request. Sets abandoned when presetn cut it short.
  task automatic access(input apb_request_t request, output logic [31:0] rdata, output bit error,
                        output bit abandoned, output int waits);
    rdata = '0;
    error = 0;
    abandoned = 0;
    waits = 0;
    #(DRIVE_DELAY);
    sel = 1;
    enable = 0;
    pwrite = request.write;
    paddr = request.addr;
    pwdata = request.write ? request.wdata : 32'h0;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1;
    end else begin
      #(DRIVE_DELAY);
      enable = 1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          abandoned = 1;
          break;
        end
        if ($isunknown(pready)) begin
          fail($sformatf("apb_pready is unknown during the access of %h", request.addr));
          break;
        end
        if (pready) begin
          if ($isunknown(pslverr)) begin
            fail($sformatf("apb_pslverr is unknown during the access of %h", request.addr));
          end
          error = pslverr;
          rdata = prdata;
          if (!request.write && $isunknown(prdata)) begin
            fail($sformatf("apb_prdata is unknown in the read of %h", request.addr));
          end
          break;
        end
        waits++;
        if (waits == WAIT_LIMIT) begin
          fail($sformatf("APB access of %h did not complete in %0d pclk cycles", request.addr, WAIT_LIMIT));
          break;
        end
      end
    end
  endtask

  initial begin
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    forever begin
      @(posedge pclk);
      if (apb_requests.size() != 0) begin
        apb_request_t request;
        logic [31:0] rdata;
        bit error;
        bit abandoned;
        int waits;
        request = apb_requests.pop_front();
        if (edges_out_of_reset < 4) begin
          request.fresh = 1;
        end
        access(request, rdata, error, abandoned, waits);
        apb_rdata[apb_completed] = rdata;
        apb_error[apb_completed] = error;
        apb_abandoned[apb_completed] = abandoned;
        apb_waits[apb_completed] = waits;
        apb_judge(request, rdata, error, abandoned, waits);
        apb_completed++;
        #(DRIVE_DELAY);
        sel = 0;
        enable = 0;
      end
    end
  end

endmodule
