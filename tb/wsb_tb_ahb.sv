// AHB-Lite register master

module wsb_tb_ahb (
  input  logic        clk,
  input  int          cycle,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // transfer list of one sequence
  bit          op_write [16];
  logic [11:0] op_addr [16];
  logic [2:0]  op_size [16];
  logic [31:0] op_wdata [16];
  logic [31:0] op_rdata [16];
  bit          op_error [16];
  int          op_waits [16];
  int          op_accept [16];

  // sequence state, advanced at each clock edge
  int count = 0;
  int next = 0;
  int address_op = -1;
  int data_op = -1;
  int done = 0;
  bit error_started = 0;
  bit busy = 0;
  bit starting = 0;

  int errors = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d ahb: %s", cycle, message);
  endfunction

  function automatic void set_op(input int index, input bit write, input logic [11:0] addr,
                                 input logic [2:0] size, input logic [31:0] wdata);
    op_write[index] = write;
    op_addr[index] = addr;
    op_size[index] = size;
    op_wdata[index] = wdata;
  endfunction

  function automatic void drive_address(input int index);
    hsel <= 1'b1;
    htrans <= NONSEQ;
    haddr <= op_addr[index];
    hwrite <= op_write[index];
    hsize <= op_size[index];
  endfunction

  // Run ops 0 to length-1 back to back. The first address phase goes on the bus at the next clock edge,
  // and it waits there while hreadyout is low.
  task automatic run(input int length);
    count = length;
    starting = 1;
    busy = 1;
    wait (!busy);
  endtask

  // Each address phase overlaps the data phase before it.
  // The ERROR response must take two cycles, the first with hreadyout low.
  always @(posedge clk) begin
    if (busy && starting) begin
      next = 1;
      address_op = 0;
      data_op = -1;
      done = 0;
      error_started = 0;
      drive_address(0);
      starting = 0;
    end else if (busy) begin
      if (!hreadyout) begin
        if (data_op >= 0) begin
          op_waits[data_op]++;
          if (hresp) begin
            if (error_started)
              fail("ERROR response held low for more than one cycle");
            error_started = 1;
          end else if (error_started) begin
            fail("ERROR response withdrawn before its second cycle");
          end
          if (op_waits[data_op] > 64)
            fail($sformatf("transfer to 0x%03h waited more than 64 cycles", op_addr[data_op]));
        end
      end else begin

        // close the data phase
        if (data_op >= 0) begin
          op_rdata[data_op] = hrdata;
          op_error[data_op] = hresp;
          if (hresp && !error_started)
            fail($sformatf("one-cycle ERROR response to 0x%03h", op_addr[data_op]));
          if (!hresp && error_started)
            fail($sformatf("ERROR response to 0x%03h ended with OKAY", op_addr[data_op]));
          done++;
        end
        error_started = 0;

        // move the accepted address phase into its data phase
        data_op = address_op;
        if (data_op >= 0) begin
          op_waits[data_op] = 0;
          op_accept[data_op] = cycle;
          hwdata <= op_write[data_op] ? op_wdata[data_op] : 32'hdead_beef;
        end
        if (next < count) begin
          drive_address(next);
          address_op = next;
          next++;
        end else begin
          hsel <= 1'b0;
          htrans <= IDLE;
          haddr <= '0;
          hwrite <= 1'b0;
          address_op = -1;
        end
        if (done == count)
          busy = 0;
      end
    end
  end

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    set_op(0, 0, addr, 3'd2, '0);
    run(1);
    data = op_rdata[0];
    if (op_error[0])
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    set_op(0, 1, addr, 3'd2, data);
    run(1);
    if (op_error[0])
      fail($sformatf("write of 0x%03h got ERROR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      fail($sformatf("%s at 0x%03h read 0x%08h, expected 0x%08h", name, addr, data, expected));
  endtask

endmodule
