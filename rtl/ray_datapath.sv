module ray_datapath #(
  parameter int DOT_UNITS = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         start,
  input  logic [5:0]   start_slot,
  input  logic [255:0] stash_ray,
  input  logic [27:0]  stash_tag,
  input  logic [767:0] record,
  output logic         done,
  output logic [5:0]   done_slot,
  output logic [255:0] result,
  output logic [27:0]  flags
);

  // schedule, in cycles after start
  localparam int INTERVAL = 6 / DOT_UNITS;
  localparam int PLANE_UNITS = 4 * DOT_UNITS;
  localparam int DIRECTION_OUT = 7;
  localparam int ORIGIN_OUT = DOT_UNITS == 1 ? DIRECTION_OUT + 3 : DIRECTION_OUT;
  localparam int INVERSE_OUT = DIRECTION_OUT + 9;
  localparam int OFFSET_OUT = INVERSE_OUT + 3;
  localparam int PLANE_IN = OFFSET_OUT;
  localparam int PLANE_IN_LAST = PLANE_IN + INTERVAL - 1;
  localparam int PLANE_OUT = PLANE_IN + 5;
  localparam int PLANE_OUT_LAST = PLANE_OUT + INTERVAL - 1;

  // done follows start by 31 cycles with one dot unit and 28 with two
  localparam int LATENCY = PLANE_OUT_LAST + 2;

  // A ray's fields stay in the store until its last read. Rays start at
  // least INTERVAL cycles apart, which sets the number of entries.
  localparam int ENTRIES = (LATENCY + INTERVAL - 2) / INTERVAL;
  localparam int PLANE_ENTRIES = (PLANE_IN_LAST + INTERVAL - 1) / INTERVAL;

  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  // start pulse, one register per cycle of the schedule; its first bits are
  // the one-hot row phase
  logic [PLANE_OUT_LAST:1] pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      pulse <= '0;
    end
    else begin
      pulse <= {pulse[PLANE_OUT_LAST-1:1], start};
    end
  end

  // operands of the record and the ray
  logic [31:0] matrix_in [3][3];
  logic [31:0] translation_in [3];
  logic [31:0] origin_in [3];
  logic [31:0] direction_in [3];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 3; column++) begin
        matrix_in[row][column] = record[128*row + 32*column +: 32];
      end
      translation_in[row] = record[128*row + 96 +: 32];
    end
    for (int column = 0; column < 3; column++) begin
      matrix_in[2][column] = record[256 + 32*column +: 32];
    end
    translation_in[2] = record[256 + 96 +: 32];
    for (int axis = 0; axis < 3; axis++) begin
      origin_in[axis] = stash_ray[32*axis +: 32];
      direction_in[axis] = stash_ray[96 + 32*axis +: 32];
    end
  end

  // operands of the later rows
  logic        hold_clk;
  logic [31:0] matrix_hold [3][3];
  logic [31:0] translation_hold [3];
  logic [31:0] origin_hold [3];
  logic [31:0] direction_hold [3];

  clock_gate u_gate_hold (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    matrix_hold <= matrix_in;
    translation_hold <= translation_in;
    origin_hold <= origin_in;
    direction_hold <= direction_in;
  end

  // row operands: the first row from the memories, the rest from the hold
  // registers. With one dot unit the rows run x, y, z of the direction and
  // then of the origin; with two, unit 0 takes the direction rows and unit 1
  // the origin rows.
  logic [31:0] row_a [DOT_UNITS][3];
  logic [31:0] row_b [DOT_UNITS][3];
  logic [31:0] row_c [DOT_UNITS];
  logic        row_valid;

  always_comb begin
    int         row;
    logic       origin_row;
    row_valid = start;
    for (int phase = 1; phase < INTERVAL; phase++) begin
      row_valid = row_valid | pulse[phase];
    end
    for (int unit = 0; unit < DOT_UNITS; unit++) begin
      for (int column = 0; column < 3; column++) begin
        row_a[unit][column] = matrix_in[0][column] & {32{start}};
        row_b[unit][column] = (unit == 0 ? direction_in[column] : origin_in[column]) & {32{start}};
      end
      row_c[unit] = (unit == 0 ? NEGATIVE_ZERO : translation_in[0]) & {32{start}};
      for (int phase = 1; phase < INTERVAL; phase++) begin
        row = phase % 3;
        origin_row = unit == 1 || phase >= 3;
        for (int column = 0; column < 3; column++) begin
          row_a[unit][column] = row_a[unit][column] | (matrix_hold[row][column] & {32{pulse[phase]}});
          row_b[unit][column] = row_b[unit][column] | ((origin_row ? origin_hold[column] : direction_hold[column]) & {32{pulse[phase]}});
        end
        row_c[unit] = row_c[unit] | ((origin_row ? translation_hold[row] : NEGATIVE_ZERO) & {32{pulse[phase]}});
      end
    end
  end

  // transform rows
  logic [6:0]  dot_valid;
  logic [31:0] row_result [DOT_UNITS];

  valid_pipe #(
    .DEPTH(6)
  ) u_dot_valid (
    .clk(clk),
    .reset(reset),
    .in_valid(row_valid),
    .valid(dot_valid)
  );

  for (genvar unit = 0; unit < DOT_UNITS; unit++) begin : gen_dot
    dot_product u_dot (
      .clk(clk),
      .test_enable(test_enable),
      .valid(dot_valid),
      .a0(row_a[unit][0]),
      .a1(row_a[unit][1]),
      .a2(row_a[unit][2]),
      .b0(row_b[unit][0]),
      .b1(row_b[unit][1]),
      .b2(row_b[unit][2]),
      .c(row_c[unit]),
      .result(row_result[unit])
    );
  end

  logic [31:0] origin_row_result;

  assign origin_row_result = row_result[DOT_UNITS - 1];

  // reciprocals of the direction rows
  logic [31:0] inverse;

  reciprocal u_reciprocal (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(pulse[DIRECTION_OUT] | pulse[DIRECTION_OUT + 1] | pulse[DIRECTION_OUT + 2]),
    .d(row_result[0]),
    .out_valid(),
    .result(inverse)
  );

  // store pointers, one-hot so that reads need no decoder
  logic [ENTRIES-1:0]       write_entry;
  logic [PLANE_ENTRIES-1:0] plane_write_entry;
  logic [ENTRIES-1:0]       origin_entry;
  logic [ENTRIES-1:0]       inverse_entry;
  logic [ENTRIES-1:0]       offset_entry;
  logic [PLANE_ENTRIES-1:0] plane_read_entry;
  logic [ENTRIES-1:0]       box_entry;
  logic [ENTRIES-1:0]       done_entry;
  logic                     box_done;

  function automatic logic [ENTRIES-1:0] advance(logic [ENTRIES-1:0] entry);
    return {entry[ENTRIES-2:0], entry[ENTRIES-1]};
  endfunction

  function automatic logic [PLANE_ENTRIES-1:0] plane_advance(logic [PLANE_ENTRIES-1:0] entry);
    return {entry[PLANE_ENTRIES-2:0], entry[PLANE_ENTRIES-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= ENTRIES'(1);
      plane_write_entry <= PLANE_ENTRIES'(1);
      origin_entry <= ENTRIES'(1);
      inverse_entry <= ENTRIES'(1);
      offset_entry <= ENTRIES'(1);
      plane_read_entry <= PLANE_ENTRIES'(1);
      box_entry <= ENTRIES'(1);
      done_entry <= ENTRIES'(1);
    end
    else begin
      if (start) begin
        write_entry <= advance(write_entry);
        plane_write_entry <= plane_advance(plane_write_entry);
      end
      if (pulse[ORIGIN_OUT + 2]) begin
        origin_entry <= advance(origin_entry);
      end
      if (pulse[INVERSE_OUT + 2]) begin
        inverse_entry <= advance(inverse_entry);
      end
      if (pulse[INVERSE_OUT + 1]) begin
        offset_entry <= advance(offset_entry);
      end
      if (pulse[PLANE_IN_LAST]) begin
        plane_read_entry <= plane_advance(plane_read_entry);
      end
      if (pulse[PLANE_OUT_LAST]) begin
        box_entry <= advance(box_entry);
      end
      if (box_done) begin
        done_entry <= advance(done_entry);
      end
    end
  end

  // Store: limits, tag, slot and child mask at start, then the origin and
  // inverse rows as they come out. The entries are packed so that no memory
  // is inferred, because each entry is written under separate gated clocks.
  logic [ENTRIES-1:0][31:0]       store_t_min;
  logic [ENTRIES-1:0][31:0]       store_t_max;
  logic [ENTRIES-1:0][11:0]       store_tag;
  logic [ENTRIES-1:0][5:0]        store_slot;
  logic [ENTRIES-1:0][3:0]        store_child_valid;
  logic [ENTRIES-1:0][2:0][31:0]  store_origin;
  logic [ENTRIES-1:0][2:0][31:0]  store_inverse;
  logic [PLANE_ENTRIES-1:0][215:0] store_planes;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_store
    logic ray_clk;

    clock_gate u_gate_ray (
      .clk(clk),
      .enable(start && write_entry[entry]),
      .test_enable(test_enable),
      .gated_clk(ray_clk)
    );

    always_ff @(posedge ray_clk) begin
      store_t_min[entry] <= stash_ray[223:192];
      store_t_max[entry] <= stash_ray[255:224];
      store_tag[entry] <= stash_tag[11:0];
      store_slot[entry] <= start_slot;
      store_child_valid[entry] <= record[512 + 216 +: 4];
    end

    for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
      logic origin_clk;
      logic inverse_clk;

      clock_gate u_gate_origin (
        .clk(clk),
        .enable(pulse[ORIGIN_OUT + axis] && origin_entry[entry]),
        .test_enable(test_enable),
        .gated_clk(origin_clk)
      );

      always_ff @(posedge origin_clk) begin
        store_origin[entry][axis] <= origin_row_result;
      end

      clock_gate u_gate_inverse (
        .clk(clk),
        .enable(pulse[INVERSE_OUT + axis] && inverse_entry[entry]),
        .test_enable(test_enable),
        .gated_clk(inverse_clk)
      );

      always_ff @(posedge inverse_clk) begin
        store_inverse[entry][axis] <= inverse;
      end
    end
  end

  for (genvar entry = 0; entry < PLANE_ENTRIES; entry++) begin : gen_plane_store
    logic planes_clk;

    clock_gate u_gate_planes (
      .clk(clk),
      .enable(start && plane_write_entry[entry]),
      .test_enable(test_enable),
      .gated_clk(planes_clk)
    );

    always_ff @(posedge planes_clk) begin
      store_planes[entry] <= record[512 +: 216];
    end
  end

  // Offsets of the origin rows. The store read is selected a cycle ahead,
  // by a pointer that moves on as soon as the last axis is selected.
  logic [ENTRIES-1:0] offset_select [3];
  logic [31:0]        offset_origin;
  logic [31:0]        offset_down;
  logic [31:0]        offset_up;
  logic [31:0]        offset_origin_out;
  logic [31:0]        offset_inverse_out;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      offset_select[axis] <= offset_entry & {ENTRIES{pulse[INVERSE_OUT + axis - 1]}};
    end
  end

  always_comb begin
    offset_origin = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int axis = 0; axis < 3; axis++) begin
        offset_origin = offset_origin | (store_origin[entry][axis] & {32{offset_select[axis][entry]}});
      end
    end
  end

  offset_multiply u_offset (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(pulse[INVERSE_OUT] | pulse[INVERSE_OUT + 1] | pulse[INVERSE_OUT + 2]),
    .origin(offset_origin),
    .inverse(inverse),
    .out_valid(),
    .offset_down(offset_down),
    .offset_up(offset_up),
    .origin_out(offset_origin_out),
    .inverse_out(offset_inverse_out)
  );

  // Plane operands. Axis a takes plane cycles 2a and 2a + 1 (low, then high)
  // with one dot unit, and cycle a with two, where unit 2c takes the low
  // plane of child c and unit 2c + 1 the high one. The offset unit hands on
  // the origin and inverse of each axis with its offsets.
  logic [31:0] axis_down [3];
  logic [31:0] axis_up [3];
  logic [31:0] axis_inverse [3];
  logic [31:0] axis_origin [3];

  if (DOT_UNITS == 1) begin : gen_offset_hold
    // an axis leaves the offset output before its high plane runs
    for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
      logic        hold_offset_clk;
      logic [31:0] hold_down;
      logic [31:0] hold_up;
      logic [31:0] hold_inverse;
      logic [31:0] hold_origin;

      clock_gate u_gate_offset (
        .clk(clk),
        .enable(pulse[OFFSET_OUT + axis]),
        .test_enable(test_enable),
        .gated_clk(hold_offset_clk)
      );

      always_ff @(posedge hold_offset_clk) begin
        hold_down <= offset_down;
        hold_up <= offset_up;
        hold_inverse <= offset_inverse_out;
        hold_origin <= offset_origin_out;
      end

      if (axis == 0) begin : gen_live
        assign axis_down[axis] = (offset_down & {32{pulse[PLANE_IN]}}) | (hold_down & {32{!pulse[PLANE_IN]}});
        assign axis_up[axis] = (offset_up & {32{pulse[PLANE_IN]}}) | (hold_up & {32{!pulse[PLANE_IN]}});
        assign axis_inverse[axis] = (offset_inverse_out & {32{pulse[PLANE_IN]}}) | (hold_inverse & {32{!pulse[PLANE_IN]}});
        assign axis_origin[axis] = (offset_origin_out & {32{pulse[PLANE_IN]}}) | (hold_origin & {32{!pulse[PLANE_IN]}});
      end
      else begin : gen_held
        assign axis_down[axis] = hold_down;
        assign axis_up[axis] = hold_up;
        assign axis_inverse[axis] = hold_inverse;
        assign axis_origin[axis] = hold_origin;
      end
    end
  end
  else begin : gen_offset_live
    for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
      assign axis_down[axis] = offset_down;
      assign axis_up[axis] = offset_up;
      assign axis_inverse[axis] = offset_inverse_out;
      assign axis_origin[axis] = offset_origin_out;
    end
  end

  logic [7:0]  plane_q [PLANE_UNITS];
  logic [7:0]  plane_scale [PLANE_UNITS];
  logic [31:0] plane_inverse [PLANE_UNITS];
  logic [31:0] plane_offset [PLANE_UNITS];
  logic [31:0] plane_origin [PLANE_UNITS];
  logic        plane_low [PLANE_UNITS];
  logic        plane_valid;

  always_comb begin
    logic [215:0] planes;
    logic         cycle;
    int           child;
    int           high;
    int           axis;
    planes = '0;
    for (int entry = 0; entry < PLANE_ENTRIES; entry++) begin
      planes = planes | (store_planes[entry] & {216{plane_read_entry[entry]}});
    end
    plane_valid = 1'b0;
    for (int unit = 0; unit < PLANE_UNITS; unit++) begin
      plane_q[unit] = '0;
      plane_scale[unit] = '0;
      plane_inverse[unit] = '0;
      plane_offset[unit] = '0;
      plane_origin[unit] = '0;
      plane_low[unit] = 1'b0;
      for (int step = 0; step < INTERVAL; step++) begin
        cycle = pulse[PLANE_IN + step];
        child = unit / DOT_UNITS;
        high = DOT_UNITS == 1 ? step % 2 : unit % 2;
        axis = DOT_UNITS == 1 ? step / 2 : step;
        plane_q[unit] = plane_q[unit] | (planes[48*child + 16*axis + 8*high +: 8] & {8{cycle}});
        plane_scale[unit] = plane_scale[unit] | (planes[192 + 8*axis +: 8] & {8{cycle}});
        plane_inverse[unit] = plane_inverse[unit] | (axis_inverse[axis] & {32{cycle}});
        plane_origin[unit] = plane_origin[unit] | (axis_origin[axis] & {32{cycle}});
        // the low plane is the entry for a positive inverse
        plane_offset[unit] = plane_offset[unit] | (((high == 0) == axis_inverse[axis][31] ? axis_up[axis] : axis_down[axis]) & {32{cycle}});
        plane_low[unit] = plane_low[unit] | (high == 0 && cycle);
        plane_valid = plane_valid | cycle;
      end
    end
  end

  logic [5:0]                plane_stage_valid;
  logic [32*PLANE_UNITS-1:0] plane_distance;
  logic [PLANE_UNITS-1:0]    plane_exit;
  logic [PLANE_UNITS-1:0]    plane_outside;

  valid_pipe #(
    .DEPTH(5)
  ) u_plane_valid (
    .clk(clk),
    .reset(reset),
    .in_valid(plane_valid),
    .valid(plane_stage_valid)
  );

  for (genvar unit = 0; unit < PLANE_UNITS; unit++) begin : gen_plane
    plane_unit u_plane (
      .clk(clk),
      .test_enable(test_enable),
      .valid(plane_stage_valid[4:0]),
      .plane(plane_q[unit]),
      .scale(plane_scale[unit]),
      .inverse(plane_inverse[unit]),
      .offset(plane_offset[unit]),
      .origin(plane_origin[unit]),
      .low(plane_low[unit]),
      .distance(plane_distance[32*unit +: 32]),
      .exit(plane_exit[unit]),
      .outside(plane_outside[unit])
    );
  end

  // box test
  localparam int PAYLOAD = 256 + 12 + 6;

  logic [31:0]        box_t_min;
  logic [31:0]        box_t_max;
  logic [3:0]         box_child_valid;
  logic [PAYLOAD-1:0] payload;
  logic [PAYLOAD-1:0] payload_out;
  logic [3:0]         hit;
  logic [7:0]         order;

  always_comb begin
    box_t_min = '0;
    box_t_max = '0;
    box_child_valid = '0;
    payload = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      box_t_min = box_t_min | (store_t_min[entry] & {32{box_entry[entry]}});
      box_t_max = box_t_max | (store_t_max[entry] & {32{box_entry[entry]}});
      box_child_valid = box_child_valid | (store_child_valid[entry] & {4{box_entry[entry]}});
      payload = payload | ({store_slot[entry], store_tag[entry], store_t_max[entry], store_t_min[entry],
                            store_inverse[entry][2], store_inverse[entry][1], store_inverse[entry][0],
                            store_origin[entry][2], store_origin[entry][1], store_origin[entry][0]}
                           & {PAYLOAD{done_entry[entry]}});
    end
  end

  box_test #(
    .DOT_UNITS(DOT_UNITS),
    .PAYLOAD(PAYLOAD)
  ) u_box (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .plane_valid(plane_stage_valid[5]),
    .first(pulse[PLANE_OUT]),
    .last(pulse[PLANE_OUT_LAST]),
    .distance(plane_distance),
    .exit(plane_exit),
    .outside(plane_outside),
    .t_min(box_t_min),
    .t_max(box_t_max),
    .child_valid(box_child_valid),
    .payload(payload),
    .out_valid(box_done),
    .hit(hit),
    .order(order),
    .payload_out(payload_out)
  );

  assign done = box_done;
  assign result = payload_out[255:0];
  assign done_slot = payload_out[273:268];
  assign flags = {4'd0, payload_out[267:256], order, hit};

endmodule
