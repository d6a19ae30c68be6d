// APB slave that hands each access to the core domain by a four-phase handshake.
module cbt_apb_bridge (
  input  logic        apb_pclk,
  input  logic        rst_n_sync,    // synchronized APB reset
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_ready
);

  logic ack_sync;
  logic core_ready_sync;
  logic pending;
  logic error_q;

  // SYNCHRONIZERS
  cbt_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(apb_pclk),
    .d  (ack),
    .q  (ack_sync)
  );

  cbt_sync #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk(apb_pclk),
    .d  (core_ready),
    .q  (core_ready_sync)
  );

  // An access is pending from its setup phase until the cycle in which it completes.
  // The phases follow from apb_psel and the registered apb_pready alone, so
  // apb_penable is not read.
  assign pending = apb_psel && !apb_pready;

  // ERROR FLAG
  // ack_error gets its own hold flop with only an enable before it, because its wire
  // from the core is long. The core sets it together with ack, so it has settled by
  // the last cycle in which ack_sync is still low, and it is frozen from then on.
  always_ff @(posedge apb_pclk) begin
    if (!ack_sync) begin
      error_q <= ack_error;
    end
  end

  // HANDSHAKE AND COMPLETION
  // A new request waits for the acknowledge of the last one to fall. After a reset of
  // this domain alone that holds off every access until the core has let go.
  // apb_pready is raised only while the access is still selected. The reset takes two
  // edges to arrive, and a master that has already dropped an access for it can start
  // the next one before then, so a late completion would show in its setup phase.
  always_ff @(posedge apb_pclk) begin
    if (!rst_n_sync) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (!req) begin
        if (pending && !core_ready_sync) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (pending && !ack_sync) begin
          req <= 1'b1;
        end
      end else begin
        if (!core_ready_sync) begin
          req <= 1'b0;
          apb_pready <= pending;
          apb_pslverr <= pending;
        end else if (ack_sync) begin
          req <= 1'b0;
          apb_pready <= pending;
          apb_pslverr <= pending && error_q;
          apb_prdata <= pending ? ack_rdata : '0;
        end
      end
    end
  end

  // REQUEST HOLD REGISTERS
  // Loaded only as a request is raised and never reset, so the core captures stable
  // values even when this domain is reset while the core is taking the request.
  always_ff @(posedge apb_pclk) begin
    if (rst_n_sync && !req && pending && core_ready_sync && !ack_sync) begin
      req_addr <= apb_paddr;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

endmodule
