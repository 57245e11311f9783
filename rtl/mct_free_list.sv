// ID free list

module mct_free_list #(
  parameter  int IDS = 256,
  parameter  int ID_BASE = 0,
  parameter  int ID_BITS = 9,
  localparam int COUNT_BITS = $clog2(IDS + 1)
) (
  input  logic                  clk,
  input  logic                  reset,

  // prefetched free ID
  output logic                  available_q,
  output logic [ID_BITS-1:0]    id_q,
  input  logic                  take,

  // ID given back
  input  logic                  give,
  input  logic [ID_BITS-1:0]    give_id,

  output logic [COUNT_BITS-1:0] in_use
);

  localparam int INDEX_BITS = $clog2(IDS);

  logic [IDS-1:0]        free_q;
  logic [INDEX_BITS-1:0] first;
  logic                  any;
  logic                  refill;
  logic [INDEX_BITS-1:0] give_index;
  logic                  spare_valid_q;
  logic [ID_BITS-1:0]    spare_id_q;
  logic [ID_BITS-1:0]    refill_id;

  // lowest set bit, found by a tree of two-way choices
  function automatic logic [INDEX_BITS:0] lowest(logic [IDS-1:0] bits);
    logic                  node_valid [INDEX_BITS + 1][1 << INDEX_BITS];
    logic [INDEX_BITS-1:0] node_index [INDEX_BITS + 1][1 << INDEX_BITS];
    for (int leaf = 0; leaf < (1 << INDEX_BITS); leaf++) begin
      node_valid[0][leaf] = (leaf < IDS) ? bits[leaf] : 1'b0;
      node_index[0][leaf] = '0;
    end
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < ((1 << INDEX_BITS) >> level); node++) begin
        node_valid[level][node] = node_valid[level - 1][2 * node] || node_valid[level - 1][2 * node + 1];
        if (node_valid[level - 1][2 * node]) begin
          node_index[level][node] = node_index[level - 1][2 * node];
        end else begin
          node_index[level][node] = node_index[level - 1][2 * node + 1] | (INDEX_BITS'(1) << (level - 1));
        end
      end
    end
    lowest = {node_valid[INDEX_BITS][0], node_index[INDEX_BITS][0]};
  endfunction

  assign {any, first} = lowest(free_q);
  assign give_index = INDEX_BITS'(give_id - ID_BITS'(ID_BASE));
  assign refill_id = ID_BITS'(ID_BASE) + ID_BITS'(first);

  // Keep two prefetched IDs and refill from the bitmap whenever one place is empty before
  // the edge. The bitmap then never waits for the late take, which only steers the IDs.
  assign refill = any && !(available_q && spare_valid_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= {{(IDS - 1){1'b1}}, 1'b0};
    end else begin
      for (int index = 0; index < IDS; index++) begin
        if (give && (give_index == INDEX_BITS'(index))) begin
          free_q[index] <= 1'b1;
        end else if (refill && (first == INDEX_BITS'(index))) begin
          free_q[index] <= 1'b0;
        end
      end
    end
  end

  // take from the front, refill at the back
  always_ff @(posedge clk) begin
    if (reset) begin
      available_q <= 1'b1;
      id_q <= ID_BITS'(ID_BASE);
      spare_valid_q <= 1'b0;
    end else begin
      if (take || !available_q) begin
        available_q <= spare_valid_q || refill;
        id_q <= spare_valid_q ? spare_id_q : refill_id;
        spare_valid_q <= spare_valid_q && refill;
      end else begin
        spare_valid_q <= spare_valid_q || refill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill && available_q && !take) begin
      spare_id_q <= refill_id;
    end
  end

  // Count takes and gives one edge late, so that the late take only loads a flop. The count
  // is a status figure, so the lag of one cycle does no harm.
  logic                  take_q;
  logic                  give_q;
  logic [COUNT_BITS-1:0] taken_q;
  logic [COUNT_BITS-1:0] given_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_q <= 1'b0;
      give_q <= 1'b0;
      taken_q <= '0;
      given_q <= '0;
    end else begin
      take_q <= take;
      give_q <= give;
      taken_q <= taken_q + COUNT_BITS'(take_q);
      given_q <= given_q + COUNT_BITS'(give_q);
    end
  end

  assign in_use = taken_q - given_q;

  // check the handshake
  assert property (@(posedge clk) disable iff (reset) take |-> available_q);
  assert property (@(posedge clk) disable iff (reset) give |-> !free_q[give_index]);
  assert property (@(posedge clk) disable iff (reset) give |-> !(available_q && (id_q == give_id)));
  assert property (@(posedge clk) disable iff (reset) give |-> !(spare_valid_q && (spare_id_q == give_id)));

endmodule
