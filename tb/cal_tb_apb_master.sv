module cal_tb_apb_master (
  input  logic        clk,
  input  logic        rst_n,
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

  int wait_limit;
  int wait_cycles;
  int longest_wait;

  initial begin
    wait_limit = 1000;
    wait_cycles = 0;
    longest_wait = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  // The setup phase is driven at once, so a call made just after a rising edge is sampled at the next one.
  // Response signals are read at the falling edge, away from the edge that completes the transfer.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [31:0] read_data, output bit error, output bit completed);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom);
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'($urandom);
    completed = 0;
    wait_cycles = 0;
    @(posedge clk);
    #1;
    penable = 1;
    forever begin
      @(negedge clk);
      if (!rst_n)
        break;
      if (pready) begin
        completed = 1;
        break;
      end
      wait_cycles++;
      if (wait_cycles >= wait_limit)
        break;
    end
    read_data = prdata;
    error = pslverr;
    if (wait_cycles > longest_wait)
      longest_wait = wait_cycles;
    if (completed) begin
      @(posedge clk);
      #1;
    end
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  // the master is reset with the slave
  always @(negedge rst_n) begin
    psel = 0;
    penable = 0;
  end

endmodule
