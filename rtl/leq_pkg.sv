// Shared sizes, schedule constants and configuration layout of Lichen-EQ.
package leq_pkg;

  // WORD SIZES
  localparam int SampleBits = 10;
  localparam int DataBits = 14;
  localparam int CoefBits = 16;
  localparam int EngineBits = 18;
  localparam int LlrBits = 5;

  // FRAME SCHEDULE
  localparam int FrameCycles = 256;
  localparam int SlotCycles = 64;
  localparam int FftLatency = 84;        // sample on the FFT input to first output of its block
  localparam int DemapOffset = 336;      // frame n+1 start to the first output-RAM read of window n
  localparam int WindowsPerPeriod = 16;
  localparam int PilotWindowA = 0;
  localparam int PilotWindowB = 2;
  localparam int ActivateWindow = 12;    // window index within the period that takes a new bank
  localparam int AlignOffset = 16;       // pairs from the pilot rising edge to window 0
  localparam int StatusInterval = 256;   // core cycles between status snapshots

  // REGISTER FILE SIZE
  localparam int NumRegs = 12;

  // CONFIGURATION FIELDS
  localparam int CfgBits = 75;
  localparam int StatusBits = 45;

  typedef struct packed {
    logic [2:0]  smooth_shift;   // [74:72]
    logic [15:0] noise_load;     // [71:56]
    logic [7:0]  llr_scale;      // [55:48]
    logic [3:0]  loop_ki_shift;  // [47:44]
    logic [3:0]  loop_kp_shift;  // [43:40]
    logic [12:0] radius3;        // [39:27]
    logic [12:0] radius2;        // [26:14]
    logic [12:0] radius1;        // [13:1]
    logic        apsk32;         // [0]
  } cfg_t;

  localparam cfg_t CfgDefault = {
    3'd2,      // smooth_shift
    16'd288,   // noise_load
    8'd32,     // llr_scale
    4'd10,     // loop_ki_shift
    4'd4,      // loop_kp_shift
    13'd1307,  // radius3
    13'd1156,  // radius2
    13'd428,   // radius1
    1'b0       // apsk32
  };

  typedef struct packed {
    logic [4:0]  num_regs;       // [44:40]
    logic [12:0] update_cycles;  // [39:27]
    logic [7:0]  reserved;       // [26:19], reads zero
    logic [7:0]  pairs_missed;   // [18:11]
    logic [7:0]  updates_done;   // [10:3]
    logic        underrun;       // [2]
    logic        overrun;        // [1]
    logic        aligned;        // [0]
  } status_t;

endpackage
