// Sticky defect bits per port and level from the PM records, masks and the interrupt
module alarm_summary (
  input  wire         clk,
  input  wire         rst_n,

  // records used by the PM slices, one slice per bank
  input  wire [3:0]   event_valid,
  input  wire [3:0]   event_odd,
  input  wire [27:0]  event_near,
  input  wire [27:0]  event_far,

  // register writes
  input  wire         alarm_clear,
  input  wire         mask_write,
  input  wire [2:0]   write_port,
  input  wire [6:0]   write_near,
  input  wire [6:0]   write_far,

  // ALARM and ALARM_MASK of port p in bits 15p+14:15p
  output wire [119:0] alarm,
  output wire [119:0] alarm_mask,
  output reg          irq
);

  reg [55:0] near_seen;
  reg [55:0] far_seen;
  reg [55:0] near_mask;
  reg [55:0] far_mask;

  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : gen_port
      localparam [2:0] NUMBER = port;

      wire       hit = event_valid[port/2] & (event_odd[port/2] == NUMBER[0]);
      wire       addressed = (write_port == NUMBER);
      wire [6:0] near_set = hit ? event_near[7*(port/2) +: 7] : 7'd0;
      wire [6:0] far_set = hit ? event_far[7*(port/2) +: 7] : 7'd0;
      wire [6:0] near_keep = (alarm_clear & addressed) ? ~write_near : 7'h7f;
      wire [6:0] far_keep = (alarm_clear & addressed) ? ~write_far : 7'h7f;

      // a defect in the cycle of its clear stays set
      always @(posedge clk) begin
        if (!rst_n) begin
          near_seen[7*port +: 7] <= 7'd0;
          far_seen[7*port +: 7] <= 7'd0;
        end else begin
          near_seen[7*port +: 7] <= (near_seen[7*port +: 7] & near_keep) | near_set;
          far_seen[7*port +: 7] <= (far_seen[7*port +: 7] & far_keep) | far_set;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          near_mask[7*port +: 7] <= 7'd0;
          far_mask[7*port +: 7] <= 7'd0;
        end else if (mask_write && addressed) begin
          near_mask[7*port +: 7] <= write_near;
          far_mask[7*port +: 7] <= write_far;
        end
      end

      assign alarm[15*port +: 15] = {far_seen[7*port +: 7], 1'b0, near_seen[7*port +: 7]};
      assign alarm_mask[15*port +: 15] = {far_mask[7*port +: 7], 1'b0, near_mask[7*port +: 7]};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |{near_seen & near_mask, far_seen & far_mask};
    end
  end

endmodule
