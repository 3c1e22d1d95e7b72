// Helmsman shared definitions

package helmsman_pkg;

  // Correlator size
  localparam int LAG_COUNT = 32;
  localparam int LAG_BITS = $clog2(LAG_COUNT);
  localparam int ACC_WIDTH = 22;
  localparam int PAIR_COUNT = LAG_COUNT / 2;

  // Peers and frame
  localparam int PEER_COUNT = 64;
  localparam int PEER_BITS = 6;
  localparam int SLOT_BITS = 7;
  localparam int INDEX_BITS = 14;
  localparam int COUNT_BITS = 48;

  // Sample and transmit widths
  localparam int ADC_WIDTH = 6;
  localparam int IQ_WIDTH = 8;
  localparam int DAC_WIDTH = 10;
  localparam int PHASE_WIDTH = 32;

  // Transmit lead in samples
  localparam int TX_LEAD = 8;
  localparam int LEAD_BITS = $clog2(TX_LEAD);

  // Gold code
  localparam int CODE_LENGTH = 1023;

  // Message framing
  localparam logic [7:0] SYNC_WORD = 8'hB5;
  localparam logic [7:0] CRC_POLY = 8'h07;
  localparam int MESSAGE_BITS = 80;

  // Register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_NODE = 7'h03;
  localparam logic [6:0] REG_SLOT = 7'h04;
  localparam logic [6:0] REG_FRAME = 7'h05;
  localparam logic [6:0] REG_FRAME_ADJ = 7'h06;
  localparam logic [6:0] REG_PEER_EN_LO = 7'h07;
  localparam logic [6:0] REG_PEER_EN_HI = 7'h08;
  localparam logic [6:0] REG_CODE_FREQ = 7'h09;
  localparam logic [6:0] REG_CARR_FREQ = 7'h0A;
  localparam logic [6:0] REG_LOOP_GAIN = 7'h0B;
  localparam logic [6:0] REG_ACQ = 7'h0C;
  localparam logic [6:0] REG_FILTER_Q = 7'h0D;
  localparam logic [6:0] REG_FILTER_R = 7'h0E;
  localparam logic [6:0] REG_STEER_CTRL = 7'h0F;
  localparam logic [6:0] REG_OFFSET = 7'h10;
  localparam logic [6:0] REG_DRIFT = 7'h11;
  localparam logic [6:0] REG_STEER_CODE = 7'h12;
  localparam logic [6:0] REG_STEER_CARR = 7'h13;
  localparam logic [6:0] REG_PPS_LO = 7'h14;
  localparam logic [6:0] REG_PPS_HI = 7'h15;
  localparam logic [6:0] REG_TIME_LO = 7'h16;
  localparam logic [6:0] REG_TIME_HI = 7'h17;
  localparam logic [6:0] REG_TX_MSG_LO = 7'h18;
  localparam logic [6:0] REG_TX_MSG_HI = 7'h19;
  localparam logic [6:0] REG_TX_CTRL = 7'h1A;
  localparam logic [6:0] REG_TRACK_MAX = 7'h1B;
  localparam logic [6:0] REG_RING_PTR = 7'h20;
  localparam logic [6:0] REG_RING_DATA0 = 7'h21;
  localparam logic [6:0] REG_RING_DATA1 = 7'h22;
  localparam logic [6:0] REG_RING_DATA2 = 7'h23;
  localparam logic [6:0] REG_RING_DATA3 = 7'h24;
  localparam logic [6:0] REG_BIST = 7'h28;
  localparam logic [6:0] REG_IRQ_EN = 7'h29;

  localparam logic [31:0] CHIP_ID = 32'h484D_0001;

  // Clock filter and transmit path: transmit FIFO entry {negate, carrier phase 8, slot, index},
  // and sample periods from the time base showing an index to the DAC taking that sample's I
  localparam int TX_ENTRY_BITS = 1 + 8 + SLOT_BITS + INDEX_BITS;
  localparam int TX_DAC_LATENCY = 3;

  // Clock filter: accumulated code steering, signed, 2^-32 chip, held within one chip
  localparam int OFFSET_WIDTH = PHASE_WIDTH + 2;

endpackage
