// Field widths, encodings and shared types of the write ordering tracker.
package wot_pkg;

  // SIZES
  localparam int NUM_PORTS = 8;
  localparam int PORT_BITS = 3;
  localparam int STREAM_BITS = 5;            // pins carry 5 bits for any NUM_STREAMS of 24 to 32
  localparam int EPOCH_BITS = 2;             // four epoch slots per stream
  localparam int NUM_EPOCHS = 4;
  localparam int CLASS_BITS = 2;
  localparam int NUM_CLASSES = 4;
  localparam int ADDR_BITS = 44;             // line address, byte address bits 49:6
  localparam int DATA_ID_BITS = 12;
  localparam int ATTR_BITS = 4;
  localparam int TAG_BITS = 8;               // 256 tags per port, one per write-log row
  localparam int NUM_TAGS = 256;
  localparam int COUNT_BITS = 9;             // outstanding writes of one (stream, epoch) on one port, 0 to 256
  localparam int STAMP_BITS = 9;             // coarse issue time in timeout ticks
  localparam int LIMIT_BITS = 8;             // programmed timeout in ticks
  localparam int TICK_BITS = 9;
  localparam int HOLD_ENTRIES = 512;
  localparam int HOLD_INDEX_BITS = 9;
  localparam int OCCUPANCY_BITS = 10;
  localparam int THRESHOLD_MAX = 414;        // 512 - 32 reserved tails - 4 * 16 credits - 2
  localparam int FABRIC_CREDITS = 16;        // per class, held by the fabric after reset
  localparam int M2S_CREDITS = 16;           // per port, the controller's RwD header buffer
  localparam int CFG_ADDR_BITS = 12;
  localparam int CFG_WDATA_BITS = 32;
  localparam int RSP_DATA_BITS = 64;
  localparam int COUNT_ROWS = 128;

  // PACKET KINDS ON fab_req*_kind
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_FLUSH = 2'd1;
  localparam logic [1:0] KIND_CFG_READ = 2'd2;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd3;

  // ATTRIBUTE BITS
  localparam int ATTR_RELAXED = 0;
  localparam int ATTR_PARTIAL = 1;           // MemWrPtl in place of MemWr
  localparam int ATTR_META_LSB = 2;          // bits 3:2 go out as the M2S meta value

  // M2S AND S2M OPCODES
  localparam logic [3:0] M2S_MEM_WR = 4'b0001;
  localparam logic [3:0] M2S_MEM_WR_PTL = 4'b0010;
  localparam logic [2:0] S2M_CMP = 3'b000;

  // RESPONSE KINDS AND STATUS ON fab_rsp_*
  localparam logic RSP_FLUSH = 1'b0;
  localparam logic RSP_READ = 1'b1;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd1;

  // CONFIGURATION REGISTER MAP (word addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_THRESHOLD0 = 12'h002;  // 0x002 to 0x005, one a class
  localparam logic [11:0] REG_STATUS = 12'h006;
  localparam logic [11:0] REG_ERROR0 = 12'h007;
  localparam logic [11:0] REG_ERROR1 = 12'h008;
  localparam logic [11:0] REG_OCCUPANCY = 12'h009;
  localparam logic [11:0] REG_WRITES = 12'h010;
  localparam logic [11:0] REG_FLUSHES = 12'h011;
  localparam logic [11:0] REG_DROPPED = 12'h012;
  localparam logic [11:0] REG_NDR_DROPPED = 12'h013;
  localparam logic [11:0] REG_TIMEOUTS = 12'h014;
  localparam logic [11:0] REG_LOG_BASE = 12'h800;    // 0x800 + port * 256 + tag

  localparam int STATUS_ERROR_VALID = 0;
  localparam int STATUS_ERROR_OVERFLOW = 1;
  localparam int STATUS_PWR_FAIL_DONE = 2;
  localparam int STATUS_INIT_DONE = 3;
  localparam int STATUS_TIMEOUT_STICKY = 4;          // reserved in A0, set by the A1 change

  // ERROR KINDS IN THE ERROR LOG
  localparam logic [2:0] ERR_NONE = 3'd0;
  localparam logic [2:0] ERR_TAG_FREE = 3'd1;        // NDR for a tag not in use
  localparam logic [2:0] ERR_TAG_LATE = 3'd2;        // NDR for a retired tag
  localparam logic [2:0] ERR_COUNT_ZERO = 3'd3;      // decrement of a zero count
  localparam logic [2:0] ERR_TIMEOUT = 3'd4;         // write retired by the timeout sweep
  localparam logic [2:0] ERR_OPCODE = 3'd5;          // NDR opcode other than Cmp
  localparam logic [2:0] ERR_NO_TAG = 3'd6;          // write retired at the queue head, every tag retired

  // PACKET FROM A LANE OR THE HOLD BUFFER
  typedef struct packed {
    logic [1:0] kind;
    logic [CLASS_BITS-1:0] class_id;
    logic [STREAM_BITS-1:0] stream;
    logic [ATTR_BITS-1:0] attr;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_ID_BITS-1:0] data_id;
    logic [CFG_WDATA_BITS-1:0] wdata;
  } packet_t;

  // ENTRY OF A PORT ISSUE QUEUE: A WRITE OR A FLUSH MARKER
  typedef struct packed {
    logic marker;
    logic [STREAM_BITS-1:0] stream;
    logic [EPOCH_BITS-1:0] epoch;
    logic [ATTR_BITS-1:0] attr;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_ID_BITS-1:0] data_id;
  } issue_t;

  // WRITE-LOG WORD
  typedef struct packed {
    logic [STAMP_BITS-1:0] stamp;
    logic [ATTR_BITS-1:0] attr;
    logic [EPOCH_BITS-1:0] epoch;
    logic [STREAM_BITS-1:0] stream;
    logic [ADDR_BITS-1:0] addr;
  } log_word_t;

  // ERROR REPORT FROM A PORT
  typedef struct packed {
    logic [2:0] kind;
    logic [PORT_BITS-1:0] port;
    logic [TAG_BITS-1:0] tag;
    logic [STREAM_BITS-1:0] stream;
    logic [EPOCH_BITS-1:0] epoch;
    logic closed;                            // the flush marker of that epoch had passed the port
    logic [ADDR_BITS-1:0] addr;
  } error_t;

  // CONFIGURATION ACCESS FROM THE ADMISSION STAGE
  typedef struct packed {
    logic write;
    logic [CFG_ADDR_BITS-1:0] addr;
    logic [CFG_WDATA_BITS-1:0] wdata;
  } cfg_access_t;

endpackage
