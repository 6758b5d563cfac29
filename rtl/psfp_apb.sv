// APB4 slave that hands each transfer to the core clock domain by a four-phase handshake.
module psfp_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [31:0] apb_prdata,

  // HANDSHAKE WITH THE CORE
  output logic        request,
  output logic        request_write,      // request fields, held while request is up
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,        // clk domain
  input  logic        response_error,     // held by the core while acknowledge is up
  input  logic [31:0] response_rdata,
  input  logic        core_ready          // clk domain
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_ready_sync;

  psfp_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  psfp_sync u_core_ready_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // The synchronizers restart at 0 with an APB reset, so decisions wait
  // until core_ready_sync shows the real flag again.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // TRANSFER DECISIONS
  logic access;
  logic strobe_error;
  logic refuse;
  logic raise;
  logic answer;
  logic abort;

  assign access       = apb_psel & apb_penable & ~apb_pready & settled;
  assign strobe_error = apb_pwrite & (apb_pstrb != 4'b1111);

  // A transfer that the core can never serve is answered at once.
  assign refuse = access & ~request & (~core_ready_sync | strobe_error);

  // A new request waits until the acknowledge of the previous one has fallen.
  assign raise  = access & ~request & core_ready_sync & ~strobe_error & ~acknowledge_sync;
  assign answer = request & acknowledge_sync;
  assign abort  = request & ~acknowledge_sync & ~core_ready_sync;

  // HANDSHAKE AND RESPONSE CONTROL
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= refuse | answer | abort;
      apb_pslverr <= refuse | abort | (answer & response_error);
      if (raise) begin
        request <= 1'b1;
      end else if (answer || abort) begin
        request <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  // No reset, so that an APB reset never changes them under a request that
  // the core may still be sampling.
  logic request_clk;

  psfp_clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_addr  <= apb_paddr[15:2];
    request_wdata <= apb_pwdata;
  end

  // READ DATA
  logic response_clk;

  psfp_clock_gate u_response_gate (
    .clk         (apb_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= response_rdata;
  end

  // ASSERTIONS
  // Each assertion waits for the first reset, because a four-state simulation
  // that starts out of reset runs on unknown state until then. The flag stays
  // unknown until the cover's action sets it. A two-state simulator starts it
  // at a value and runs the assertions from the start.
  logic reset_seen;

  cover property (@(posedge apb_clk) !apb_rst_n) reset_seen = 1'b1;

  assert property (@(posedge apb_clk) disable iff (apb_rst_n !== 1'b1 || $isunknown(reset_seen))
    $rose(request) |-> !$past(acknowledge_sync));

  assert property (@(posedge apb_clk) disable iff (apb_rst_n !== 1'b1 || $isunknown(reset_seen))
    apb_pslverr |-> apb_pready);

  assert property (@(posedge apb_clk) disable iff (apb_rst_n !== 1'b1 || $isunknown(reset_seen))
    request |-> apb_psel && apb_penable && !apb_pready);

endmodule
