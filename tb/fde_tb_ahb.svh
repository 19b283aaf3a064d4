// AHB-Lite master, register shadow and register sweep

// How a response is judged: by the register map, ERROR only (core in reset),
// ERROR or the right data (read cut by a core reset), OKAY with either of two
// values, or not at all (transfer cut by a reset)
localparam int CHECK_DECODE = 0;
localparam int CHECK_ERROR = 1;
localparam int CHECK_CUT_READ = 2;
localparam int CHECK_EITHER = 3;
localparam int CHECK_NONE = 4;

class AhbOp;
  bit write = 1'b0;
  bit select = 1'b1;
  bit sequential = 1'b0;
  bit after_reset = 1'b0;
  logic [11:0] addr = '0;
  logic [2:0] size = 3'b010;
  logic [31:0] data = '0;
  int check = 0;
  logic [31:0] expected = '0;
  logic [31:0] other = '0;
  string origin = "";

  bit in_data = 1'b0;
  bit done = 1'b0;
  bit error = 1'b0;
  logic [31:0] rdata = '0;
endclass

AhbOp ahb_queue[$];
AhbOp address_op = null;
AhbOp data_op = null;
bit address_select = 1'b0;
bit error_first = 1'b0;
int wait_states = 0;
bit enable_requested = 1'b0;
bit fabric_was_reset = 1'b0;

// Register shadow, kept from OKAY writes
logic [31:0] shadow_ctrl = '0;
logic [31:0] shadow_eps = '0;
logic [31:0] shadow_cfg[6];
logic [31:0] shadow_sig[6];

function automatic void clear_shadow();
  shadow_ctrl = '0;
  shadow_eps = '0;
  for (int c = 0; c < 6; c++) begin
    shadow_cfg[c] = '0;
    shadow_sig[c] = '0;
  end
endfunction

function automatic bit mapped(logic [11:0] addr);
  if (addr == 12'h000 || addr == 12'h004 || addr == 12'h008 || addr == 12'h00C)
    return 1'b1;
  if (addr >= 12'h100 && addr < 12'h160 && addr[3:0] inside {4'h0, 4'h4, 4'h8})
    return 1'b1;
  return 1'b0;
endfunction

function automatic bit decode_error(AhbOp op);
  return op.size != 3'b010 || op.addr[1:0] != 2'b00 || !mapped(op.addr);
endfunction

function automatic void set_shadow(logic [11:0] addr, logic [31:0] value);
  int c;

  if (addr == 12'h000)
    shadow_ctrl = value & 32'h1;
  if (addr == 12'h00C)
    shadow_eps = value;
  if (addr >= 12'h100 && addr < 12'h160) begin
    c = (addr - 12'h100) >> 4;
    if (addr[3:0] == 4'h0)
      shadow_cfg[c] = value & 32'h3;
    if (addr[3:0] == 4'h4)
      shadow_sig[c] = value;
  end
endfunction

function automatic bit shadowed(logic [11:0] addr);
  if (addr == 12'h000 || addr == 12'h008 || addr == 12'h00C)
    return 1'b1;
  return addr >= 12'h100 && addr < 12'h160 && addr[3:0] inside {4'h0, 4'h4};
endfunction

function automatic logic [31:0] shadow_value(logic [11:0] addr);
  if (addr == 12'h000)
    return shadow_ctrl;
  if (addr == 12'h008)
    return ID_VALUE;
  if (addr == 12'h00C)
    return shadow_eps;
  if (addr[3:0] == 4'h0)
    return shadow_cfg[(addr - 12'h100) >> 4];
  return shadow_sig[(addr - 12'h100) >> 4];
endfunction

function automatic string response_name(bit response);
  if (response)
    return "ERROR";
  return "OKAY";
endfunction

function automatic string describe(AhbOp op);
  string text;

  if (op.write)
    text = $sformatf("write %03h size %0d", op.addr, op.size);
  else
    text = $sformatf("read %03h size %0d", op.addr, op.size);
  if (!op.select)
    text = {text, " (other slave)"};
  if (op.origin != "")
    text = {text, " from ", op.origin};
  return text;
endfunction

function automatic AhbOp make_op(bit write, logic [11:0] addr, logic [31:0] data, int check = CHECK_DECODE);
  AhbOp op = new;
  op.write = write;
  op.addr = addr;
  op.data = data;
  op.check = check;
  op.expected = data;
  return op;
endfunction

function automatic AhbOp queue_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'b010);
  AhbOp op = make_op(1'b1, addr, data);
  op.size = size;
  ahb_queue.push_back(op);
  return op;
endfunction

function automatic AhbOp queue_read(logic [11:0] addr, logic [31:0] expected, logic [2:0] size = 3'b010);
  AhbOp op = make_op(1'b0, addr, expected);
  op.size = size;
  ahb_queue.push_back(op);
  return op;
endfunction

function automatic void finish_op(AhbOp op, logic response, logic [31:0] read_data);
  op.in_data = 1'b0;
  op.done = 1'b1;
  op.error = response;
  op.rdata = read_data;
  mark_progress();
  if (!op.select)
    return;

  case (op.check)
    CHECK_DECODE: begin
      if (response != decode_error(op))
        fail($sformatf("%s: %s, expected %s", describe(op), response_name(response),
                       response_name(decode_error(op))));
      else if (!response && op.write)
        set_shadow(op.addr, op.data);
      else if (!response && !op.write && read_data !== op.expected)
        fail($sformatf("%s: read %08h, expected %08h", describe(op), read_data, op.expected));
    end
    CHECK_ERROR: begin
      if (!response)
        fail($sformatf("%s during a core reset: OKAY, expected ERROR", describe(op)));
    end
    CHECK_CUT_READ: begin
      if (!response && read_data !== op.expected)
        fail($sformatf("%s cut by a core reset: OKAY with %08h, expected ERROR or %08h", describe(op),
                       read_data, op.expected));
    end
    CHECK_EITHER: begin
      if (response)
        fail($sformatf("%s: ERROR, expected OKAY", describe(op)));
      else if (read_data !== op.expected && read_data !== op.other)
        fail($sformatf("%s: read %08h, expected %08h or %08h", describe(op), read_data, op.expected,
                       op.other));
      else begin
        note($sformatf("%s: %08h", describe(op), read_data));
        set_shadow(op.addr, read_data);
      end
    end
    default: ;
  endcase
endfunction

function automatic void cut_op(AhbOp op);
  op.in_data = 1'b0;
  op.done = 1'b1;
endfunction

function automatic bit op_started(AhbOp op);
  return op.in_data || op.done;
endfunction

task automatic wait_op(AhbOp op);
  while (!op.done)
    @(posedge hclk);
endtask

function automatic bit ahb_busy();
  if (ahb_queue.size() > 0)
    return 1'b1;
  return address_op != null || data_op != null;
endfunction

task automatic wait_ahb_idle();
  while (ahb_busy())
    @(posedge hclk);
endtask

// Master on hclk. Transfers are pipelined: the next address phase overlaps the
// current data phase. Idle cycles keep hsel high with IDLE transfers, which the
// slave must answer at once with OKAY.
always @(posedge hclk) begin : ahb_master
  bit present;

  if (!hresetn) begin
    if (address_op != null)
      cut_op(address_op);
    if (data_op != null)
      cut_op(data_op);
    address_op = null;
    data_op = null;
    address_select = 1'b0;
    error_first = 1'b0;
    wait_states = 0;
    data_ours <= 1'b0;
    hsel <= 1'b0;
    htrans <= 2'b00;
    fabric_was_reset = 1'b1;
  end else if (hready) begin
    if (data_op != null)
      finish_op(data_op, hresp, hrdata);
    else if (data_ours && hresp)
      fail("ERROR response to an IDLE transfer");
    if (data_ours && hresp && !error_first)
      fail("ERROR response of one cycle");
    if (data_ours && !hresp && error_first)
      fail("ERROR response ended with OKAY");
    error_first = 1'b0;
    wait_states = 0;

    // Address phase moves to the data phase
    if (address_op != null && address_op.after_reset && data_ours)
      fail($sformatf("%s: hready came from our slave, not the default slave", describe(address_op)));
    data_op = address_op;
    address_op = null;
    data_ours <= address_select;
    if (data_op != null)
      data_op.in_data = 1'b1;
    if (data_op != null && data_op.write)
      hwdata <= data_op.data;
    else
      hwdata <= {16'hbeef, hcycle[15:0]};

    // Next address phase
    present = ahb_queue.size() > 0;
    if (present) begin
      address_op = ahb_queue.pop_front();
      if (address_op.after_reset && !fabric_was_reset)
        fail($sformatf("%s: address phase not in the first cycle after hresetn rose", describe(address_op)));
      address_select = address_op.select;
      if (address_op.select && address_op.write && address_op.addr == 12'h000 &&
          address_op.size == 3'b010 && address_op.data[0] && address_op.check == CHECK_DECODE)
        enable_requested = 1'b1;
      hsel <= address_op.select;
      haddr <= address_op.addr;
      htrans <= address_op.sequential ? 2'b11 : 2'b10;
      hwrite <= address_op.write;
      hsize <= address_op.size;
    end else begin
      address_select = 1'b1;
      hsel <= 1'b1;
      haddr <= hcycle[11:0];
      htrans <= 2'b00;
      hwrite <= hcycle[1];
      hsize <= 3'b010;
    end
    fabric_was_reset = 1'b0;
  end else begin
    // Wait state: an ERROR response's first cycle may come only once
    wait_states++;
    if (error_first)
      fail("ERROR response whose second cycle has hreadyout low");
    if (hresp)
      error_first = 1'b1;
    if (data_op == null)
      fail("wait state on an IDLE transfer");
    if (wait_states > 1000)
      abandon($sformatf("%s: no response in 1000 hclk cycles", data_op == null ? "IDLE" : describe(data_op)));
  end
end

// Reset checks on the fabric side: the slave must hold hreadyout high and answer OKAY in
// reset. A reset in mid-run reaches the slave at the first edge, which also drops a transfer
// left in flight, so we check from the second edge. At power-on hresetn never falls, and the
// synchronizer only takes the reset at the first edge, so we allow one edge more there.
int fabric_reset_edges = 0;
bit fabric_released = 1'b0;

always @(posedge hclk) begin
  if (!hresetn) begin
    fabric_reset_edges++;
    if (fabric_reset_edges >= (fabric_released ? 2 : 3)) begin
      if (!hreadyout)
        fail("hreadyout low during a fabric reset");
      if (hresp)
        fail("ERROR response during a fabric reset");
    end
  end else begin
    fabric_reset_edges = 0;
    fabric_released = 1'b1;
  end
end

function automatic void queue_check(logic [11:0] addr, logic [31:0] expected, string origin);
  AhbOp op;

  op = queue_read(addr, expected);
  op.origin = origin;
endfunction

// Reads every register kept in the shadow.
function automatic void queue_shadow_reads(string origin);
  queue_check(12'h000, shadow_ctrl, origin);
  queue_check(12'h00C, shadow_eps, origin);
  for (int c = 0; c < 6; c++) begin
    queue_check(12'h100 + 12'(16 * c), shadow_cfg[c], origin);
    queue_check(12'h104 + 12'(16 * c), shadow_sig[c], origin);
  end
endfunction

// Every register reads zero, but ID
function automatic void queue_reset_reads(string origin);
  queue_check(12'h000, 32'h0, origin);
  queue_check(12'h004, 32'h0, origin);
  queue_check(12'h008, ID_VALUE, origin);
  queue_check(12'h00C, 32'h0, origin);
  for (int c = 0; c < 6; c++) begin
    queue_check(12'h100 + 12'(16 * c), 32'h0, origin);
    queue_check(12'h104 + 12'(16 * c), 32'h0, origin);
    queue_check(12'h108 + 12'(16 * c), 32'h0, origin);
  end
endfunction

// Sizes, alignment, unmapped addresses, writes to read-only registers, reserved
// bits, sequential transfers and another slave's transfers, from the register
// map alone; every register is back at zero after.
task automatic register_sweep();
  AhbOp op;

  queue_reset_reads("sweep");
  void'(queue_write(12'h000, 32'h1, 3'b000));
  void'(queue_write(12'h000, 32'h1, 3'b001));
  void'(queue_read(12'h008, ID_VALUE, 3'b001));
  void'(queue_read(12'h008, ID_VALUE, 3'b011));
  void'(queue_read(12'h002, 32'h0));
  void'(queue_write(12'h00D, 32'h1));
  void'(queue_read(12'h010, 32'h0));
  void'(queue_write(12'h0FC, 32'h1));
  void'(queue_read(12'h10C, 32'h0));
  void'(queue_read(12'h160, 32'h0));
  void'(queue_write(12'h164, 32'hffff_ffff));
  void'(queue_read(12'hFFC, 32'h0));

  void'(queue_write(12'h008, 32'h0));
  void'(queue_write(12'h004, 32'hffff_ffff));
  void'(queue_write(12'h148, 32'hffff_ffff));
  op = queue_write(12'h14C, 32'h1);
  op.sequential = 1'b1;
  void'(queue_read(12'h140, 32'h0000_0000));
  op = queue_read(12'h144, 32'h0000_0000);
  op.sequential = 1'b1;
  op = queue_read(12'h148, 32'h0000_0000);
  op.sequential = 1'b1;
  void'(queue_read(12'h008, ID_VALUE));
  void'(queue_read(12'h004, 32'h0));
  void'(queue_write(12'h140, 32'h0000_0002));
  op = queue_write(12'h144, 32'h0000_0123);
  op.sequential = 1'b1;
  void'(queue_read(12'h140, 32'h0000_0002));
  op = queue_read(12'h144, 32'h0000_0123);
  op.sequential = 1'b1;

  op = make_op(1'b1, 12'h000, 32'h1);
  op.select = 1'b0;
  ahb_queue.push_back(op);
  op = make_op(1'b1, 12'h104, 32'h1234_5678);
  op.select = 1'b0;
  ahb_queue.push_back(op);

  void'(queue_write(12'h00C, 32'hffff_ffff));
  void'(queue_write(12'h150, 32'hffff_ffff));
  void'(queue_write(12'h154, 32'ha5c3_0f96));
  void'(queue_read(12'h00C, 32'hffff_ffff));
  void'(queue_read(12'h150, 32'h0000_0003));
  void'(queue_read(12'h154, 32'ha5c3_0f96));
  void'(queue_read(12'h104, 32'h0));
  void'(queue_read(12'h000, 32'h0));
  void'(queue_write(12'h00C, 32'h0));
  void'(queue_write(12'h150, 32'h0));
  void'(queue_write(12'h154, 32'h0));
  void'(queue_write(12'h140, 32'h0));
  void'(queue_write(12'h144, 32'h0));
  wait_ahb_idle();
  queue_shadow_reads("sweep");
  wait_ahb_idle();
endtask
