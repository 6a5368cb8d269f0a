// Lagan-BCU, RNS base conversion from up to 32 source limbs to NUM_TILES target limbs
//
// The limb buffer turns the limb-major input stream into one residue a cycle, and the spine broadcasts it
// with each tile's CRT factor to every tile. The estimate path computes v of each coefficient and sends it
// after the last term, and the results of all tiles leave together as one beat at the east edge. The
// configuration is written over the register ring on ring_clk.

module bcu_top #(
  parameter  int NUM_TILES   = 16,
  localparam int SCAN_CHAINS = 12 + 4 * NUM_TILES
) (
  input  logic                    clk,
  input  logic                    ring_clk,
  input  logic                    rst_n,
  input  logic                    ring_rst_n,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [255:0]            in_data,
  input  logic                    in_const,
  input  logic [6:0]              in_addr,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [32*NUM_TILES-1:0] out_data,
  input  logic                    ring_in_valid,
  input  logic [47:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [47:0]             ring_out_data,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Groups of top logic, each with its own reset and stall registers
  localparam int GROUP_CENTRE  = 0;
  localparam int GROUP_QUARTER = 1;
  localparam int GROUP_EAST    = 5;
  localparam int NUM_GROUPS    = 6;

  // A waiting beat freezes the pipeline through three registers, the stall request, the tree register
  // and the tile's own stall register, so three more beats can arrive behind it
  localparam int STALL_LATENCY = 3;

  // Tiles lie in columns from west to east: tile i in column i of the south row, tile NUM_TILES-1-i in
  // column i of the north row. Each quarter point serves a run of columns.
  function automatic int first_column(int quarter);
    return (quarter * NUM_TILES + 7) / 8;
  endfunction

  function automatic int tile_quarter(int tile);
    int column;
    column = tile < NUM_TILES / 2 ? tile : NUM_TILES - 1 - tile;
    return column * 8 / NUM_TILES;
  endfunction

  // Reset synchronizers and trees
  logic                  core_reset_sync_n;
  logic                  ring_reset_sync_n;
  logic [NUM_TILES-1:0]  tile_rst_n;
  logic [NUM_TILES-1:0]  tile_ring_rst_n;
  logic [NUM_GROUPS-1:0] group_rst_n;
  logic                  ring_group_rst_n;

  bcu_reset_sync core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_n  (core_reset_sync_n)
  );

  bcu_reset_sync ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .reset_n  (ring_reset_sync_n)
  );

  // Each stream port closes at the assertion of rst_n through a synchronizer of its own at its edge, since
  // the core synchronizer's output is 400 um from either edge. Both ports open only when their ready and
  // valid registers leave the tree's reset, later than any of these synchronizers releases.
  logic input_port_reset_sync_n;
  logic output_port_reset_sync_n;

  bcu_reset_sync input_port_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_n  (input_port_reset_sync_n)
  );

  bcu_reset_sync output_port_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_n  (output_port_reset_sync_n)
  );

  bcu_reset_tree #(
    .NUM_TILES (NUM_TILES),
    .NUM_GROUPS(NUM_GROUPS)
  ) core_reset_tree (
    .clk         (clk),
    .reset_sync_n(core_reset_sync_n),
    .tile_rst_n  (tile_rst_n),
    .group_rst_n (group_rst_n)
  );

  bcu_reset_tree #(
    .NUM_TILES (NUM_TILES),
    .NUM_GROUPS(1)
  ) ring_reset_tree (
    .clk         (ring_clk),
    .reset_sync_n(ring_reset_sync_n),
    .tile_rst_n  (tile_ring_rst_n),
    .group_rst_n (ring_group_rst_n)
  );

  // Stall tree
  logic                  stall_request;
  logic [NUM_TILES-1:0]  tile_stall;
  logic [NUM_GROUPS-1:0] advance;

  bcu_stall_tree #(
    .NUM_TILES (NUM_TILES),
    .NUM_GROUPS(NUM_GROUPS)
  ) stall_tree (
    .clk          (clk),
    .rst_n        (group_rst_n[GROUP_EAST]),
    .stall_request(stall_request),
    .tile_stall   (tile_stall),
    .advance      (advance)
  );

  // Run handshake across the clocks
  logic run;
  logic run_sync;
  logic ack;
  logic ack_sync;
  logic const_error;
  logic const_error_sync;

  // The run synchronizer has no reset, since a reset value of 0 would look like run seen low after a
  // core reset
  bcu_sync run_synchronizer (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (run),
    .data_out(run_sync)
  );

  bcu_sync #(
    .RESET_VALUE(1'b1)
  ) ack_synchronizer (
    .clk     (ring_clk),
    .rst_n   (ring_group_rst_n),
    .data_in (ack),
    .data_out(ack_sync)
  );

  bcu_sync const_error_synchronizer (
    .clk     (ring_clk),
    .rst_n   (1'b1),
    .data_in (const_error),
    .data_out(const_error_sync)
  );

  // Ring nodes of the top
  logic [34*32-1:0] recip_table;
  logic [4:0]       last_limb;
  logic             constant_set;
  logic             ctrl_returned;
  logic             ring_valid [NUM_TILES+1];
  logic [47:0]      ring_data  [NUM_TILES+1];

  bcu_ring_entry #(
    .NUM_TILES(NUM_TILES)
  ) ring_entry (
    .ring_clk        (ring_clk),
    .rst_n           (ring_group_rst_n),
    .reset_sync_n    (ring_reset_sync_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .run             (run),
    .ack_sync        (ack_sync),
    .const_error_sync(const_error_sync),
    .ctrl_returned   (ctrl_returned),
    .frame_valid     (ring_valid[0]),
    .frame           (ring_data[0]),
    .recip_table     (recip_table),
    .last_limb       (last_limb),
    .constant_set    (constant_set)
  );

  bcu_ring_return ring_return (
    .ring_clk      (ring_clk),
    .rst_n         (ring_group_rst_n),
    .reset_sync_n  (ring_reset_sync_n),
    .frame_valid   (ring_valid[NUM_TILES]),
    .frame         (ring_data[NUM_TILES]),
    .ack_sync      (ack_sync),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .run           (run),
    .ctrl_returned (ctrl_returned)
  );

  // Sequencer
  logic       take;
  logic       busy;
  logic [1:0] write_limb;
  logic [1:0] write_const;
  logic [5:0] write_address;
  logic [1:0] read_enable;
  logic [5:0] read_address;
  logic       tag_bank;
  logic [2:0] tag_lane;
  logic       const_read;
  logic [5:0] const_read_address;
  logic       term_first;
  logic       term_last;
  logic [4:0] term_limb;
  logic       last_read;

  // Input stage at the west edge
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_const;
  logic [6:0]   head_addr;

  bcu_input_stage input_stage (
    .clk         (clk),
    .rst_n       (group_rst_n[GROUP_CENTRE]),
    .reset_sync_n(input_port_reset_sync_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_const    (in_const),
    .in_addr     (in_addr),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_const  (head_const),
    .head_addr   (head_addr),
    .take        (take)
  );

  bcu_sequencer sequencer (
    .clk               (clk),
    .rst_n             (group_rst_n[GROUP_CENTRE]),
    .head_valid        (head_valid),
    .head_const        (head_const),
    .head_addr         (head_addr),
    .take              (take),
    .last_limb         (last_limb),
    .constant_set      (constant_set),
    .run_sync          (run_sync),
    .ack               (ack),
    .const_error       (const_error),
    .write_limb        (write_limb),
    .write_const       (write_const),
    .write_address     (write_address),
    .advance           (advance[GROUP_CENTRE]),
    .busy              (busy),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .tag_bank          (tag_bank),
    .tag_lane          (tag_lane),
    .const_read        (const_read),
    .const_read_address(const_read_address),
    .term_first        (term_first),
    .term_last         (term_last),
    .term_limb         (term_limb),
    .last_read         (last_read)
  );

  // Input register, limb buffer and constant store
  logic [255:0] write_data;
  logic [31:0]  read_residue;
  logic [511:0] factors;

  bcu_input_register input_register (
    .clk       (clk),
    .scan_en   (scan_en),
    .accept    (take),
    .in_data   (head_data),
    .write_data(write_data)
  );

  bcu_limb_buffer limb_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance[GROUP_CENTRE]),
    .write_enable (write_limb),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .tag_bank     (tag_bank),
    .tag_lane     (tag_lane),
    .residue      (read_residue)
  );

  bcu_constant_store constant_store (
    .clk          (clk),
    .write_enable (write_const),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (const_read),
    .read_address (const_read_address),
    .factors      (factors)
  );

  // Broadcast root
  logic [31:0]            root_residue;
  logic [32*NUM_TILES-1:0] root_factor;
  logic                   root_first;
  logic                   root_last;

  bcu_broadcast_root #(
    .NUM_TILES(NUM_TILES)
  ) broadcast_root (
    .clk       (clk),
    .rst_n     (group_rst_n[GROUP_CENTRE]),
    .scan_en   (scan_en),
    .advance   (advance[GROUP_CENTRE]),
    .residue_in(read_residue),
    .factor_in (factors[32*NUM_TILES-1:0]),
    .first_in  (term_first),
    .last_in   (term_last),
    .residue   (root_residue),
    .factor    (root_factor),
    .first     (root_first),
    .last      (root_last)
  );

  // Estimate path
  logic [4:0] root_v_value;
  logic       root_v_valid;
  logic       estimate_busy;

  bcu_estimate estimate (
    .clk        (clk),
    .rst_n      (group_rst_n[GROUP_CENTRE]),
    .scan_en    (scan_en),
    .advance    (advance[GROUP_CENTRE]),
    .limb       (term_limb),
    .recip_table(recip_table),
    .residue    (root_residue),
    .first      (root_first),
    .last       (root_last),
    .v_value    (root_v_value),
    .v_valid    (root_v_valid),
    .busy       (estimate_busy)
  );

  // Quarter points
  logic [31:0]             quarter_residue [4];
  logic                    quarter_first   [4];
  logic                    quarter_last    [4];
  logic [4:0]              quarter_v_value [4];
  logic                    quarter_v_valid [4];
  logic [32*NUM_TILES-1:0] quarter_factor;

  for (genvar q = 0; q < 4; q++) begin : quarter
    localparam int FIRST   = first_column(q);
    localparam int COLUMNS = first_column(q + 1) - FIRST;
    localparam int NORTH   = NUM_TILES - FIRST - COLUMNS;

    logic [64*COLUMNS-1:0] factor;

    bcu_broadcast_quarter #(
      .TILES(2 * COLUMNS)
    ) registers (
      .clk       (clk),
      .rst_n     (group_rst_n[GROUP_QUARTER+q]),
      .scan_en   (scan_en),
      .advance   (advance[GROUP_QUARTER+q]),
      .residue_in(root_residue),
      .factor_in ({root_factor[32*NORTH +: 32*COLUMNS], root_factor[32*FIRST +: 32*COLUMNS]}),
      .first_in  (root_first),
      .last_in   (root_last),
      .v_value_in(root_v_value),
      .v_valid_in(root_v_valid),
      .residue   (quarter_residue[q]),
      .factor    (factor),
      .first     (quarter_first[q]),
      .last      (quarter_last[q]),
      .v_value   (quarter_v_value[q]),
      .v_valid   (quarter_v_valid[q])
    );

    assign quarter_factor[32*FIRST +: 32*COLUMNS] = factor[32*COLUMNS-1:0];
    assign quarter_factor[32*NORTH +: 32*COLUMNS] = factor[64*COLUMNS-1:32*COLUMNS];
  end

  // Tiles and the spine registers beside them
  logic [32*NUM_TILES-1:0] spine_result;

  for (genvar i = 0; i < NUM_TILES; i++) begin : slot
    localparam int QUARTER = tile_quarter(i);

    logic [31:0] term_residue;
    logic [31:0] term_factor;
    logic        tile_first;
    logic        tile_last;
    logic [4:0]  v_value;
    logic        v_valid;
    logic [31:0] result;

    bcu_spine_port port (
      .clk         (clk),
      .rst_n       (group_rst_n[GROUP_QUARTER+QUARTER]),
      .scan_en     (scan_en),
      .advance     (advance[GROUP_QUARTER+QUARTER]),
      .residue_in  (quarter_residue[QUARTER]),
      .factor_in   (quarter_factor[32*i +: 32]),
      .first_in    (quarter_first[QUARTER]),
      .last_in     (quarter_last[QUARTER]),
      .v_value_in  (quarter_v_value[QUARTER]),
      .v_valid_in  (quarter_v_valid[QUARTER]),
      .tile_result (result),
      .term_residue(term_residue),
      .term_factor (term_factor),
      .term_first  (tile_first),
      .term_last   (tile_last),
      .v_value     (v_value),
      .v_valid     (v_valid),
      .result      (spine_result[32*i +: 32])
    );

    bcu_tile tile (
      .clk           (clk),
      .ring_clk      (ring_clk),
      .rst_n         (tile_rst_n[i]),
      .ring_rst_n    (tile_ring_rst_n[i]),
      .term_residue  (term_residue),
      .term_factor   (term_factor),
      .term_first    (tile_first),
      .term_last     (tile_last),
      .v_value       (v_value),
      .v_valid       (v_valid),
      .stall         (tile_stall[i]),
      .result        (result),
      .ring_in_valid (ring_valid[i]),
      .ring_in_data  (ring_data[i]),
      .ring_out_valid(ring_valid[i+1]),
      .ring_out_data (ring_data[i+1]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[12+4*i +: 4]),
      .scan_out      (scan_out[12+4*i +: 4])
    );
  end

  // Top's own chains are stitched after synthesis
  assign scan_out[11:0] = '0;

  // Output pipeline and east-edge buffer
  logic [32*NUM_TILES-1:0] beat;
  logic                    beat_valid;
  logic                    output_busy;
  logic                    buffer_busy;
  logic                    arrival;

  bcu_output_pipeline #(
    .NUM_TILES(NUM_TILES)
  ) output_pipeline (
    .clk       (clk),
    .rst_n     (group_rst_n[GROUP_EAST]),
    .scan_en   (scan_en),
    .advance   (advance[GROUP_EAST]),
    .result    (spine_result),
    .v_valid   (root_v_valid),
    .beat      (beat),
    .beat_valid(beat_valid),
    .busy      (output_busy)
  );

  bcu_output_buffer #(
    .WIDTH        (32 * NUM_TILES),
    .STALL_LATENCY(STALL_LATENCY)
  ) output_buffer (
    .clk          (clk),
    .rst_n        (group_rst_n[GROUP_EAST]),
    .reset_sync_n (output_port_reset_sync_n),
    .scan_en      (scan_en),
    .advance      (advance[GROUP_EAST]),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .stall_request(stall_request),
    .arrival      (arrival),
    .busy         (buffer_busy)
  );

  assign busy = root_last | estimate_busy | output_busy | buffer_busy;

  // Latency bound, in advancing cycles from the read of a coefficient's last residue to its beat at the
  // east edge. Every beat still on its way must have been read within the last LATENCY_BOUND cycles.
  localparam int LATENCY_BOUND = 20;

  logic [LATENCY_BOUND-1:0] read_history;
  logic [5:0]             beats_in_flight;

  always_ff @(posedge clk) begin
    if (!group_rst_n[GROUP_CENTRE]) begin
      read_history <= '0;
      beats_in_flight <= '0;
    end else begin
      if (advance[GROUP_CENTRE]) begin
        read_history <= {read_history[LATENCY_BOUND-2:0], last_read};
      end
      beats_in_flight <= beats_in_flight + 6'(last_read) - 6'(arrival);
    end
  end

  // Checked only while rst_n is high, since the tree's own registers hold any value until a reset reaches them
  always_ff @(posedge clk) begin
    if (rst_n && group_rst_n[GROUP_CENTRE]) begin
      assert (32'(beats_in_flight) <= $countones(read_history));
    end
  end

endmodule
