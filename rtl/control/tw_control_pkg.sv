// ============================================================================
// tw_control_pkg.sv : geometry, grid and burst record types
// ============================================================================

package tw_control_pkg;

  localparam int SUBSWATHS = 4;

  // ---------------------------------------------------------------- geometry
  typedef struct packed {
    logic [8:0]  echoes;
    logic [31:0] burst_offset;
    logic [31:0] walk;
    logic [31:0] reference_echo;
    logic [47:0] centroid;
    logic [31:0] rate;
    logic [31:0] near_range;
    logic [31:0] bin_spacing;
    logic [47:0] window_low;
    logic [47:0] window_high;
  } subswath_geometry_t;

  typedef struct packed {
    subswath_geometry_t [SUBSWATHS-1:0] subswath;
    logic [15:0] prf;
    logic [31:0] cycle;
    logic [31:0] schedule_origin;
    logic [7:0]  version;
  } geometry_t;

  typedef struct packed {
    logic [47:0] origin;
    logic [31:0] pitch;
  } grid_t;

  // ---------------------------------------------------------------- burst records
  // Everything a later stage needs about one burst beyond burst_desc_t
  typedef struct packed {
    logic [1:0]  subswath;
    logic [31:0] cycle_number;
    logic [31:0] first_line;
    logic [31:0] last_line;
    logic [7:0]  lines;
    logic [47:0] line_time;
    logic [31:0] close_line;
    logic [31:0] pitch;
    logic [47:0] host_centroid;
    logic [31:0] rate;
    logic [31:0] near_range;
    logic [31:0] bin_spacing;
    logic [7:0]  chain_epoch;
  } burst_info_t;

endpackage
