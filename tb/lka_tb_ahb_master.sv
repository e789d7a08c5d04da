// AHB-Lite master and bus checks
`timescale 1ns/1ps

module lka_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import lka_stimulus_pkg::*;

  // Another slave on the bus, with wait states of its own
  bit other_select = 0;
  bit other_phase = 0;
  int other_count = 0;

  assign hready = other_phase ? other_count == 0 : hreadyout;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      other_phase <= 0;
    end else if (hready === 1'b1) begin
      other_phase <= hsel !== 1'b1 && htrans == 2'b10 && other_select;
      other_count <= bus.other_waits;
    end else if (other_phase && other_count > 0) begin
      other_count <= other_count - 1;
    end
  end

  // Check IDLE data phases and the bus reset
  bit idle_phase = 1;
  bit previous_reset_low = 0;

  always @(posedge hclk) begin
    if (bus.armed && hresetn === 1'b1 && !previous_reset_low) begin
      if ($isunknown({hreadyout, hresp})) report_error("hreadyout or hresp is unknown");
      else if (idle_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) report_error("an IDLE or unselected transfer did not get a zero-wait OKAY");
    end
    if (bus.armed && hresetn !== 1'b1 && previous_reset_low && hreadyout !== 1'b1) report_error("hreadyout low while hresetn is low");
    if (hresetn !== 1'b1) idle_phase = 1;
    else if (hready === 1'b1) idle_phase = !(hsel === 1'b1 && htrans[1] === 1'b1);
    previous_reset_low = hresetn !== 1'b1;
  end

  // Sample the bus in an always block, because a task waiting on the edge resumes after the edge's updates
  logic sampled_ready;
  logic sampled_resp;
  logic sampled_reset_n;
  logic [31:0] sampled_rdata;
  event sampled;

  always @(posedge hclk) begin
    sampled_ready = hready;
    sampled_resp = hresp;
    sampled_reset_n = hresetn;
    sampled_rdata = hrdata;
    -> sampled;
  end

  task automatic drive_address(ahb_transfer_t t);
    hsel <= !t.other;
    haddr <= t.address;
    htrans <= 2'b10;
    hwrite <= t.write;
    hsize <= t.size;
    other_select <= t.other;
  endtask

  task automatic drive_idle();
    hsel <= 1;
    htrans <= 2'b00;
    hwrite <= 0;
    hsize <= 3'd2;
    other_select <= 0;
  endtask

  function automatic ahb_transfer_t finish_transfer(ahb_transfer_t t, int waits, bit error_cycle);
    t.waits = waits;
    if (t.other) begin
      t.error = 0;
      t.read_data = 0;
    end else begin
      t.read_data = sampled_rdata;
      t.error = sampled_resp === 1'b1;
      if (t.error && !error_cycle) report_error($sformatf("ERROR response to 0x%03h without its first cycle", t.address));
      if (!t.write && !t.error && $isunknown(sampled_rdata)) report_error($sformatf("hrdata unknown on a read of 0x%03h", t.address));
    end
    if (waits > bus.longest_wait) bus.longest_wait = waits;
    if (waits > bus.wait_limit) begin
      report_error($sformatf("%0d wait states on a %s of 0x%03h, more than %0d", waits, choose(t.write, "write", "read"), t.address, bus.wait_limit));
    end
    bus.transfers_done++;
    return t;
  endfunction

  // Serve queued requests one at a time, from the first hclk edge after they arrive
  initial begin
    forever begin
      ahb_request request;
      int next_index;
      int address_index;
      int data_index;
      int waits;
      int gap;
      bit error_cycle;
      @(sampled);

      // Drive random values without regard to the protocol when asked to
      if (bus.random_cycles > 0) begin
        bus.random_cycles--;
        hsel <= bus.random.chance(50);
        haddr <= 12'(bus.random.next());
        htrans <= 2'(bus.random.next());
        hwrite <= bus.random.chance(50);
        hsize <= 3'(bus.random.next());
        hwdata <= bus.random.next();
        if (bus.random_cycles == 0) drive_idle();
        continue;
      end

      if (bus.requests.size() == 0) continue;
      request = bus.requests.pop_front();
      address_index = -1;
      data_index = -1;
      waits = 0;
      error_cycle = 0;
      gap = 0;
      next_index = 0;
      if (request.transfers.size() > 0) begin
        drive_address(request.transfers[0]);
        address_index = 0;
        next_index = 1;
      end
      while (address_index >= 0 || data_index >= 0 || next_index < request.transfers.size()) begin
        @(sampled);
        if (sampled_reset_n !== 1'b1) begin
          if (address_index >= 0) request.transfers[address_index].lost = 1;
          if (data_index >= 0) request.transfers[data_index].lost = 1;
          for (int i = next_index; i < request.transfers.size(); i++) request.transfers[i].lost = 1;
          drive_idle();
          break;
        end
        if (sampled_ready !== 1'b1) begin
          if (data_index >= 0 && sampled_resp === 1'b1) begin
            error_cycle = 1;
          end else begin
            if (error_cycle) report_error("hresp fell between the two cycles of an ERROR response");
            waits++;
          end
          continue;
        end
        if (data_index >= 0) request.transfers[data_index] = finish_transfer(request.transfers[data_index], waits, error_cycle);
        data_index = address_index;
        waits = 0;
        error_cycle = 0;
        if (data_index >= 0 && request.transfers[data_index].write) hwdata <= request.transfers[data_index].data;
        else hwdata <= bus.random.next();
        if (data_index < 0 && gap == 0 && bus.idle_gap_longest > 0 && next_index > 0) gap = bus.random.range(0, bus.idle_gap_longest);
        if (next_index < request.transfers.size() && (request.back_to_back || data_index < 0) && gap == 0) begin
          drive_address(request.transfers[next_index]);
          address_index = next_index;
          next_index++;
        end else begin
          if (data_index < 0 && gap > 0) gap--;
          drive_idle();
          address_index = -1;
        end
      end
      request.done = 1;
    end
  end

endmodule
