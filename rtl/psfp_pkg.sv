// Types and constants shared by the Meuse-PSFP units.
package psfp_pkg;

  // DROP REASONS
  typedef enum logic [3:0] {
    REASON_NONE         = 4'd0,
    REASON_MALFORMED    = 4'd1,
    REASON_TRUNCATED    = 4'd2,
    REASON_NO_STREAM    = 4'd3,
    REASON_OVERSIZE     = 4'd4,
    REASON_PORT         = 4'd5,
    REASON_GATE         = 4'd6,
    REASON_METER_RED    = 4'd7,
    REASON_METER_YELLOW = 4'd8,
    REASON_DUPLICATE    = 4'd9,
    REASON_ROGUE        = 4'd10,
    REASON_NO_SEQUENCE  = 4'd11
  } reason_e;

  // TABLES
  typedef enum logic [2:0] {
    TABLE_WAY         = 3'd1,
    TABLE_FILTER      = 3'd2,
    TABLE_METER_CFG   = 3'd3,
    TABLE_METER_STATE = 3'd4,
    TABLE_RECOVERY    = 3'd5
  } table_e;

  // Access to a table that frames only read. psfp_ctrl drives it only in the
  // phase in which frames leave that table's port free:
  //   ways:                address cycles with slot_phase = 1
  //   filter, meter config: address cycles with slot_phase = 0
  // Read data is taken from the owning unit's capture register one cycle
  // after the macro edge.
  typedef struct packed {
    logic        valid;
    logic        write;
    table_e      table_id;
    logic [9:0]  index;        // ways and filter: stream ID; meter config: handle
    logic [63:0] wdata;
  } access_t;

  // Work in the update stages. A token takes an idle slot in the check stage.
  typedef enum logic [2:0] {
    WORK_IDLE  = 3'd0,
    WORK_FRAME = 3'd1,
    WORK_READ  = 3'd2,
    WORK_WRITE = 3'd3,
    WORK_SWEEP = 3'd4
  } work_e;

  // Frame record leaving the check stage (cycle L+7, slot_phase = 1).
  // The meter and recovery units drive their SRAM addresses from it in the
  // same cycle, so handles come straight from registers.
  typedef struct packed {
    work_e       work;
    logic        state_table;  // tokens: 0 meter state, 1 recovery state
    logic [8:0]  index;        // tokens: entry; sweep: meter and recovery handle
    logic [63:0] wdata;        // WORK_WRITE
    reason_e     reason;       // frames: reason so far, NONE up to the meter
    logic [9:0]  stream_id;
    logic        hit;
    logic [2:0]  priority_level;
    logic [4:0]  port;
    logic [13:0] length;
    logic [31:0] timestamp;
    logic        seq_valid;
    logic [15:0] seq;
    logic        meter_en;     // the frame reads the meter tables
    logic [8:0]  meter;
    logic        recovery_en;  // the frame reads the recovery table
    logic [8:0]  recovery;
  } work_t;

  // Result descriptor
  typedef struct packed {
    logic [7:0]  reserved;
    logic [13:0] length;
    logic [15:0] seq;
    logic        seq_valid;
    logic [4:0]  port;
    logic        yellow;
    logic [2:0]  priority_level;
    reason_e     reason;
    logic        drop;
    logic        hit;
    logic [9:0]  stream_id;
  } descriptor_t;

  // Meter colours
  typedef enum logic [1:0] {
    COLOUR_GREEN  = 2'd0,
    COLOUR_YELLOW = 2'd1,
    COLOUR_RED    = 2'd2
  } colour_e;

endpackage
