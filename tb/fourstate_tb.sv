`timescale 1ns/1ps

module fourstate_tb;

  // CLOCKS AND RESETS
  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 1;
  reg presetn = 1;
  integer errors = 0;
  integer cycle = 0;
  reg checking = 0;
  reg apb_checking = 0;

  always #0.588 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // DUT PORTS
  reg seq_valid = 0;
  wire seq_ready;
  reg seq_store = 0;
  reg [1:0] seq_mode = 0;
  reg [1:0] seq_size = 3;
  reg [3:0] seq_mask = 4'hF;
  reg [4:0] seq_tag = 0;
  reg [38:0] seq_base = 0;
  reg [38:0] seq_stride = 39'd64;
  reg [255:0] seq_elem = 0;
  wire [3:0] rf_valid;
  wire [19:0] rf_tag;
  wire [3:0] rf_fault;
  wire [255:0] rf_data;
  wire [3:0] l2_req_valid;
  wire [3:0] l2_req_write;
  wire [11:0] l2_req_id;
  wire [135:0] l2_req_addr;
  wire [1023:0] l2_req_data;
  reg [3:0] l2_req_credit = 0;
  reg [3:0] l2_rsp_valid = 0;
  reg [11:0] l2_rsp_id = 0;
  reg [3:0] l2_rsp_last = 0;
  reg [1023:0] l2_rsp_data = 0;
  wire ptw_req_valid;
  reg ptw_req_ready = 0;
  wire [26:0] ptw_req_vpn;
  reg ptw_rsp_valid = 0;
  reg [27:0] ptw_rsp_ppn = 0;
  reg [1:0] ptw_rsp_perm = 0;
  reg ptw_rsp_fault = 0;
  reg apb_psel = 0;
  reg apb_penable = 0;
  reg apb_pwrite = 0;
  reg [11:0] apb_paddr = 0;
  reg [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [23:0] scan_out;

  gyor_vmu dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(24'h0), .scan_out(scan_out),
    .seq_valid(seq_valid), .seq_ready(seq_ready), .seq_store(seq_store), .seq_mode(seq_mode),
    .seq_size(seq_size), .seq_mask(seq_mask), .seq_tag(seq_tag), .seq_base(seq_base),
    .seq_stride(seq_stride), .seq_elem(seq_elem),
    .rf_valid(rf_valid), .rf_tag(rf_tag), .rf_fault(rf_fault), .rf_data(rf_data),
    .l2_req_valid(l2_req_valid), .l2_req_write(l2_req_write), .l2_req_id(l2_req_id),
    .l2_req_addr(l2_req_addr), .l2_req_data(l2_req_data), .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid), .l2_rsp_id(l2_rsp_id), .l2_rsp_last(l2_rsp_last), .l2_rsp_data(l2_rsp_data),
    .ptw_req_valid(ptw_req_valid), .ptw_req_ready(ptw_req_ready), .ptw_req_vpn(ptw_req_vpn),
    .ptw_rsp_valid(ptw_rsp_valid), .ptw_rsp_ppn(ptw_rsp_ppn), .ptw_rsp_perm(ptw_rsp_perm),
    .ptw_rsp_fault(ptw_rsp_fault),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // The Icarus run reads the netlist that Yosys elaborates, which keeps no
  // package, so the id widths are taken from the design's own nets.
  localparam integer ID_BITS = $bits(dut.l2_rsp_id) / 4;
  localparam integer READ_ID_BITS = $bits(dut.bank_l2_id) / 4;   // id bits that a bank reads

  // CHECKS
  task report(input [8*40-1:0] what);
    begin
      errors = errors + 1;
      $display("FOURSTATE FAIL cycle %0d: %0s is unknown", cycle, what);
      if (errors == 10) begin
        $display("FOURSTATE FAIL: stopped after 10 unknown control outputs");
        $fatal(1);
      end
    end
  endtask

  integer lane;
  integer returns = 0;
  integer requests = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (^seq_ready === 1'bx) report("seq_ready");
      if (^rf_valid === 1'bx) report("rf_valid");
      if (^l2_req_valid === 1'bx) report("l2_req_valid");
      if (^ptw_req_valid === 1'bx) report("ptw_req_valid");
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (rf_valid[lane] === 1'b1 && ^{rf_tag[5*lane +: 5], rf_fault[lane]} === 1'bx) report("rf_tag or rf_fault");
        if (l2_req_valid[lane] === 1'b1 && ^{l2_req_write[lane], l2_req_id[ID_BITS*lane +: ID_BITS], l2_req_addr[34*lane +: 34]} === 1'bx)
          report("l2_req_write, id or addr");
      end
      if (ptw_req_valid === 1'b1 && ^ptw_req_vpn === 1'bx) report("ptw_req_vpn");
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (rf_valid[lane] === 1'b1) returns = returns + 1;
        if (l2_req_valid[lane] === 1'b1) requests = requests + 1;
      end
    end
  end

  // The APB domain is judged once presetn has been released.
  always @(posedge pclk) begin
    if (apb_checking) begin
      if (^apb_pready === 1'bx) report("apb_pready");
      if (^apb_pslverr === 1'bx) report("apb_pslverr");
    end
  end

  // PAGE WALKER
  // Every page maps to itself with full access, after eight cycles.
  integer walk_wait = 0;
  reg walking = 0;
  reg [26:0] walk_vpn;

  always @(posedge clk) begin
    ptw_rsp_valid <= 0;
    ptw_req_ready <= !walking;
    if (!rst_n) begin
      walking <= 0;
      ptw_req_ready <= 0;
    end else if (ptw_req_valid === 1'b1 && ptw_req_ready && !walking) begin
      walking <= 1;
      walk_vpn <= ptw_req_vpn;
      walk_wait <= 8;
    end else if (walking) begin
      if (walk_wait == 0) begin
        ptw_rsp_valid <= 1;
        ptw_rsp_ppn <= {1'b0, walk_vpn};
        ptw_rsp_perm <= 2'b11;
        ptw_rsp_fault <= 0;
        walking <= 0;
      end else begin
        walk_wait <= walk_wait - 1;
      end
    end
  end

  // L2 LINKS
  // A credit returns in the cycle after each beat. Reads are answered in order,
  // twelve cycles after the request, with data made from the line address.
  // The id bits above those that a bank reads are random in every beat.
  reg [ID_BITS-1:0] read_id [0:3][0:7];
  reg [ID_BITS-1:0] beat_id;
  reg [33:0] read_addr [0:3][0:7];
  integer read_due [0:3][0:7];
  integer read_head [0:3];
  integer read_tail [0:3];
  reg second [0:3];
  integer bank;

  initial begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      read_head[bank] = 0;
      read_tail[bank] = 0;
      second[bank] = 0;
    end
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      l2_req_credit[bank] <= 0;
      l2_rsp_valid[bank] <= 0;
      l2_rsp_last[bank] <= 0;
      if (!rst_n) begin
        read_head[bank] = 0;
        read_tail[bank] = 0;
        second[bank] = 0;
      end else begin
        if (l2_req_valid[bank] === 1'b1) begin
          l2_req_credit[bank] <= 1;
          if (l2_req_write[bank] === 1'b0) begin
            read_id[bank][read_tail[bank] % 8] = l2_req_id[ID_BITS*bank +: ID_BITS];
            read_addr[bank][read_tail[bank] % 8] = l2_req_addr[34*bank +: 34];
            read_due[bank][read_tail[bank] % 8] = cycle + 12;
            read_tail[bank] = read_tail[bank] + 1;
          end
        end
        if (read_head[bank] != read_tail[bank] && read_due[bank][read_head[bank] % 8] <= cycle) begin
          l2_rsp_valid[bank] <= 1;
          beat_id = $random;
          beat_id[READ_ID_BITS-1:0] = read_id[bank][read_head[bank] % 8][READ_ID_BITS-1:0];
          l2_rsp_id[ID_BITS*bank +: ID_BITS] <= beat_id;
          l2_rsp_data[256*bank +: 256] <= {8{read_addr[bank][read_head[bank] % 8][31:0] ^ {31'h0, second[bank]}}};
          l2_rsp_last[bank] <= second[bank];
          if (second[bank]) begin
            read_head[bank] = read_head[bank] + 1;
          end
          second[bank] = !second[bank];
        end
      end
    end
  end

  // SEQUENCER AND APB
  task offer(input store, input [38:0] base);
    integer waits;
    begin
      @(posedge clk);
      #0.2;
      seq_valid = 1;
      seq_store = store;
      seq_base = base;
      seq_elem = {4{64'h0123_4567_89AB_CDEF}};
      seq_tag = seq_tag + 1;
      @(posedge clk);
      waits = 0;
      while (seq_ready !== 1'b1 && waits < 200) begin
        waits = waits + 1;
        @(posedge clk);
      end
      #0.2;
      seq_valid = 0;
    end
  endtask

  task apb(input write, input [11:0] addr, input [31:0] data);
    integer waits;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = data;
      @(posedge pclk);
      #1;
      apb_penable = 1;
      waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waits < 100) begin
        waits = waits + 1;
        @(posedge pclk);
      end
      #1;
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  initial begin
`ifndef SKIP_RESET
    rst_n = 0;
    presetn = 0;
`endif
    repeat (3) @(posedge clk);
    checking = 1;
    #80;
    rst_n = 1;
    presetn = 1;
    apb_checking = 1;
    repeat (6) @(posedge clk);

    // a little traffic: loads and stores that miss, walks, registers
    apb(1, 12'h000, 32'h1);
    offer(0, 39'h10_0000);
    offer(1, 39'h10_0100);
    offer(0, 39'h20_0040);
    apb(0, 12'h010, 32'h0);
    repeat (150) @(posedge clk);
    offer(0, 39'h10_0000);
    apb(0, 12'h014, 32'h0);
    apb(1, 12'h000, 32'h5);
    repeat (300) @(posedge clk);

    if (errors == 0) begin
      $display("FOURSTATE PASS: no control output was unknown in %0d cycles after reset (%0d returns, %0d L2 request beats)",
               cycle, returns, requests);
      $finish;
    end
    $display("FOURSTATE FAIL: %0d unknown control outputs", errors);
    $fatal(1);
  end

endmodule
