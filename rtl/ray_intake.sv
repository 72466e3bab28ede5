module ray_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic         test_enable,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [95:0]  ray_origin,
  input  logic [95:0]  ray_direction,
  input  logic [31:0]  ray_tmin,
  input  logic [31:0]  ray_tmax,
  input  logic [11:0]  ray_tag,
  input  logic [15:0]  ray_instance,
  input  logic         base_valid,
  input  logic         base_wait,
  output logic         empty,
  input  logic [6:0]   head,
  input  logic         retry_active,
  input  logic         issue_valid,
  output logic         lookup_valid,
  output logic [5:0]   lookup_slot,
  output logic [15:0]  lookup_instance,
  output logic         stash_write,
  output logic [5:0]   stash_slot,
  output logic [255:0] stash_ray,
  output logic [27:0]  stash_tag
);

  logic         ready_reg;
  logic         main_valid;
  logic         main_looked_up;
  logic [255:0] main_ray;
  logic [27:0]  main_tag;
  logic         skid_valid;
  logic [255:0] skid_ray;
  logic [27:0]  skid_tag;
  logic [6:0]   tail;

  logic         accept;
  logic         full;
  logic         main_open;
  logic         main_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         main_clk;
  logic         skid_clk;

  assign ray_ready = ready_reg & !hold;
  assign accept = ray_valid & ray_ready;
  assign empty = !main_valid & !skid_valid;

  // a slot is free unless all 64 are in flight
  assign full = (tail[6] != head[6]) & (tail[5:0] == head[5:0]);

  // a lookup that meets the issue read writes the stash a cycle later and
  // keeps the input register until then
  assign lookup_valid = main_valid & !main_looked_up & !full & !retry_active;
  assign lookup_slot = tail[5:0];
  assign lookup_instance = main_tag[27:12];
  assign stash_write = (lookup_valid | main_looked_up) & !issue_valid;
  assign stash_slot = main_looked_up ? tail[5:0] - 6'd1 : tail[5:0];
  assign stash_ray = main_ray;
  assign stash_tag = main_tag;

  // input register with a skid register behind the registered ready
  assign main_open = !main_valid | stash_write;
  assign main_load = main_open & (skid_valid | accept);
  assign skid_load = !main_open & accept;
  assign skid_valid_next = !main_open & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_reg <= 1'b0;
      main_valid <= 1'b0;
      main_looked_up <= 1'b0;
      skid_valid <= 1'b0;
      tail <= 7'd0;
    end else begin
      ready_reg <= base_valid & !base_wait & !skid_valid_next;
      main_valid <= !main_open | skid_valid | accept;
      main_looked_up <= (lookup_valid | main_looked_up) & !stash_write;
      skid_valid <= skid_valid_next;
      if (lookup_valid) begin
        tail <= tail + 7'd1;
      end
    end
  end

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(test_enable),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_ray <= skid_ray;
      main_tag <= skid_tag;
    end else begin
      main_ray <= {ray_tmax, ray_tmin, ray_direction, ray_origin};
      main_tag <= {ray_instance, ray_tag};
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_ray <= {ray_tmax, ray_tmin, ray_direction, ray_origin};
    skid_tag <= {ray_instance, ray_tag};
  end

endmodule
