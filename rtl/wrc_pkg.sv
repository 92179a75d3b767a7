// Field layouts shared by the units
package wrc_pkg;

  // Descriptor
  localparam int DescContextLsb   = 0;
  localparam int DescPriorityLsb  = 4;
  localparam int DescDeadlineLsb  = 8;
  localparam int DescRegistersLsb = 24;
  localparam int DescScratchLsb   = 29;
  localparam int DescSlotsLsb     = 33;
  localparam int DescCostLsb      = 35;

  // Retire event
  localparam int EventKindBit      = 0;
  localparam int EventCuLsb        = 1;
  localparam int EventRecordLsb    = 4;
  localparam int EventSlotsLsb     = 9;
  localparam int EventContextLsb   = 11;
  localparam int EventRegistersLsb = 15;
  localparam int EventScratchLsb   = 20;

  // Preemption request
  localparam int RequestContextLsb  = 0;
  localparam int RequestPriorityLsb = 4;
  localparam int RequestSavesLsb    = 8;
  localparam int RequestMaskLsb     = 12;

  localparam int Contexts      = 16;
  localparam int QueueDepth    = 16;
  localparam int RecordsPerCu  = 32;
  localparam int MaxCus        = 20;
  localparam int LaneCreditMax = 8;

  // Wave table record
  localparam int RecordContextLsb   = 0;
  localparam int RecordPriorityLsb  = 4;
  localparam int RecordDeadlineLsb  = 7;
  localparam int RecordCostLsb      = 23;
  localparam int RecordSlotsLsb     = 31;
  localparam int RecordRegistersLsb = 33;
  localparam int RecordScratchLsb   = 38;

  // Occupancy bank entry: four 16-bit sums
  localparam int SumRegistersLsb = 0;
  localparam int SumScratchLsb   = 16;
  localparam int SumSlotsLsb     = 32;
  localparam int SumWavesLsb     = 48;

  // Resources a wave needs, as carried in descriptors and events
  typedef struct packed {
    logic [4:0] registers;
    logic [3:0] scratch;
    logic [1:0] slots_minus_one;
  } need_t;

  // Memory BIST bus, broadcast by a controller to its macros
  typedef struct packed {
    logic       select;
    logic       read_enable;
    logic [6:0] read_address;
    logic       write_enable;
    logic [6:0] write_address;
    logic       write_value;
    logic       expect_value;
  } bist_bus_t;

endpackage
