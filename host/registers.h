#ifndef BENCH_REGISTERS_H
#define BENCH_REGISTERS_H

#include <cstdint>

namespace bench {

// BLOCK BASES
constexpr uint16_t ENGINE_BASE = 0x0000;
constexpr uint16_t SEQUENCER_BASE = 0x1000;
constexpr uint16_t SEQUENCER_STRIDE = 0x100;
constexpr uint16_t PACKET_BASE = 0x2000;
constexpr uint16_t PACKET_STRIDE = 0x100;
constexpr uint16_t TRACE_BASE = 0x3000;
constexpr uint16_t STATUS_BASE = 0x4000;
constexpr uint32_t UNMAPPED_READ = 0xDEADBEEF;

constexpr unsigned SEQUENCERS = 12;
constexpr unsigned PACKET_PORTS = 4;
constexpr unsigned HOST_CALL_PORT = 4;

inline uint16_t sequencer_register(unsigned index, uint16_t offset) { return SEQUENCER_BASE + SEQUENCER_STRIDE * index + offset; }
inline uint16_t packet_register(unsigned port, uint16_t offset) { return PACKET_BASE + PACKET_STRIDE * port + offset; }

// ENGINE
namespace engine {
constexpr uint16_t ID = 0x00;
constexpr uint16_t STATUS = 0x04;
constexpr uint16_t CYCLE = 0x08;
constexpr uint16_t CALLS = 0x0C;
constexpr uint16_t SNAPSHOT = 0x10;
constexpr uint16_t DESC = 0x40;                         // + 4 m
constexpr uint16_t COUNT = 0x200;                       // + 4 i
constexpr uint32_t ID_VALUE = 0x4D415045;
constexpr uint32_t STATUS_READY = 1u << 0;
}

// EVENT COUNTER INDEX
namespace counter {
constexpr unsigned CYCLE_LOW = 0;
constexpr unsigned CYCLE_HIGH = 1;
constexpr unsigned ENGINE_RESETS = 2;
constexpr unsigned PORT_ACCEPTED = 16;                  // + p
constexpr unsigned PORT_WAITING = 32;                   // + p
constexpr unsigned BANK_ACCEPTED = 48;                  // + b
constexpr unsigned BANK_PARKED = 56;                    // + b
constexpr unsigned BANK_WAITING = 64;                   // + b
constexpr unsigned RESULT_HELD = 72;                    // + p
constexpr unsigned WALKS = 88;                          // + w
constexpr unsigned NODE_READS = 90;                     // + w
constexpr unsigned SLOTS = 128;
constexpr unsigned USED = 92;
}

// SEQUENCER
namespace sequencer {
constexpr uint16_t ID = 0x00;
constexpr uint16_t CONTROL = 0x04;
constexpr uint16_t STATUS = 0x08;
constexpr uint16_t SEED = 0x0C;
constexpr uint16_t CALL_COUNT = 0x10;
constexpr uint16_t RATE = 0x14;
constexpr uint16_t KEY_SPACE = 0x18;
constexpr uint16_t INDEX_BASE = 0x1C;
constexpr uint16_t HOT_SHARE = 0x20;
constexpr uint16_t HOT_INDEX = 0x24;
constexpr uint16_t MAPS = 0x28;
constexpr uint16_t OPERAND_LO = 0x30;
constexpr uint16_t OPERAND_HI = 0x34;
constexpr uint16_t TABLE_INDEX = 0x40;
constexpr uint16_t TABLE_DATA = 0x44;
constexpr uint16_t SIGNATURE = 0x50;
constexpr uint16_t RESULTS = 0x54;
constexpr uint16_t ISSUED = 0x58;
constexpr uint16_t ERRORS = 0x5C;
constexpr uint32_t ID_VALUE = 0x53455100;               // | index
constexpr uint32_t CONTROL_START = 1u << 0;
constexpr uint32_t CONTROL_STOP = 1u << 1;
constexpr uint32_t CONTROL_HOST_MODE = 1u << 8;
constexpr uint32_t STATUS_RUNNING = 1u << 0;
constexpr uint32_t STATUS_DONE = 1u << 1;
constexpr uint32_t STATUS_HOST_MODE = 1u << 2;
constexpr uint32_t STATUS_MODE_PENDING = 1u << 3;
}

// PACKET PORT
namespace packet {
constexpr uint16_t FLOW_MAP = 0x00;
constexpr uint16_t COUNTER_MAP = 0x04;
constexpr uint16_t LPM_MAP = 0x08;
constexpr uint16_t PHY_CONTROL = 0x0C;
constexpr uint16_t STATUS = 0x10;
constexpr uint16_t COUNTER_CLEAR = 0x14;
constexpr uint16_t RX_CONTROL = 0x18;
constexpr uint16_t GOOD_FRAMES = 0x20;
constexpr uint16_t CALLS_ISSUED = 0x24;
constexpr uint16_t BAD_FCS = 0x28;
constexpr uint16_t RUNTS = 0x2C;
constexpr uint16_t OVERSIZE = 0x30;
constexpr uint16_t NON_IPV4 = 0x34;
constexpr uint16_t RX_ERRORS = 0x38;
constexpr uint16_t BRIDGE_FULL = 0x3C;
constexpr uint16_t PARTIAL_FRAMES = 0x40;
constexpr uint16_t CLOCK_LOSSES = 0x44;
constexpr uint16_t TX_CONTROL = 0x50;
constexpr uint16_t TX_LENGTH = 0x54;
constexpr uint16_t TX_GAP = 0x58;
constexpr uint16_t TX_COUNT = 0x5C;
constexpr uint16_t TX_FIELD = 0x60;
constexpr uint16_t TX_IDENT = 0x64;
constexpr uint16_t TEMPLATE = 0x80;                     // to 0xFC
constexpr uint16_t TEMPLATE_LAST = 0xFC;
constexpr uint32_t STATUS_CLOCK_LOST = 1u << 0;
constexpr uint32_t STATUS_TX_BUSY = 1u << 1;
constexpr uint32_t RX_CONTROL_IDENT = 1u << 0;
constexpr uint32_t TX_FIELD_ENABLE = 1u << 8;
constexpr uint32_t TX_IDENT_ENABLE = 1u << 16;
}

// TRACE STORE
namespace trace {
constexpr uint16_t CONTROL = 0x00;
constexpr uint16_t STATUS = 0x04;
constexpr uint16_t WRITE_POINTER = 0x08;
constexpr uint16_t RECORD_COUNT = 0x0C;
constexpr uint16_t DROP_COUNT = 0x10;
constexpr uint16_t READOUT_ADDRESS = 0x14;
constexpr uint16_t READOUT_LENGTH = 0x18;
constexpr uint16_t WINDOW_CONTROL = 0x20;
constexpr uint16_t WINDOW_STATUS = 0x24;
constexpr uint16_t PRETRIGGER = 0x28;
constexpr uint16_t MATCH = 0x2C;
constexpr uint16_t MASK = 0x30;
constexpr uint16_t TRIGGER_ROW = 0x34;
constexpr uint16_t WRITE_ROW = 0x38;
constexpr uint16_t FILL = 0x3C;
constexpr uint16_t WINDOW_ADDRESS = 0x40;
constexpr uint16_t WINDOW_DATA = 0x44;                  // + 12 l + 4 w, to 0x70
constexpr uint16_t WINDOW_DATA_LAST = 0x70;
constexpr uint16_t WINDOW_STAMP = 0x74;
constexpr uint32_t CONTROL_ENABLE = 1u << 0;
constexpr uint32_t CONTROL_RING = 1u << 1;
constexpr uint32_t STATUS_SDRAM_READY = 1u << 0;
constexpr uint32_t STATUS_FULL = 1u << 1;
constexpr uint32_t STATUS_WRAPPED = 1u << 2;
constexpr uint32_t STATUS_READOUT_BUSY = 1u << 3;
constexpr uint32_t WINDOW_ARMED = 1u << 0;
constexpr uint32_t WINDOW_TRIGGERED = 1u << 1;
constexpr uint32_t WINDOW_DONE = 1u << 2;
constexpr uint32_t STORE_WORDS = 1u << 24;
constexpr uint32_t STORE_RECORDS = 5592405;
constexpr unsigned WINDOW_ROWS = 512;
}

// SHELL STATUS
namespace status {
constexpr uint16_t ID = 0x00;
constexpr uint16_t STATUS = 0x04;
constexpr uint16_t RESET_STATE = 0x08;
constexpr uint16_t RESET_HOLD = 0x0C;
constexpr uint16_t RESET_PULSE = 0x10;
constexpr uint16_t PINS = 0x14;
constexpr uint16_t BUILD_ID = 0x18;
constexpr uint16_t LOSS_COUNT = 0x20;                   // + 4 p
constexpr uint16_t MDIO_COMMAND = 0x30;
constexpr uint16_t MDIO_STATUS = 0x34;
constexpr uint32_t ID_VALUE = 0x5348454C;
constexpr uint32_t STATUS_PLL_LOCKED = 1u << 0;
constexpr uint32_t STATUS_ENGINE_READY = 1u << 1;
constexpr unsigned STATUS_CLOCK_LOST_LSB = 4;
constexpr unsigned DOMAIN_ENGINE = 0;
constexpr unsigned DOMAIN_SDRAM = 1;
constexpr unsigned DOMAIN_USB = 2;
constexpr unsigned MDIO_DATA_LSB = 0;
constexpr unsigned MDIO_REGISTER_LSB = 16;
constexpr unsigned MDIO_PHY_LSB = 21;
constexpr unsigned MDIO_PORT_LSB = 28;
constexpr uint32_t MDIO_WRITE = 1u << 31;
constexpr uint32_t MDIO_BUSY = 1u << 0;
constexpr uint32_t MDIO_REFUSED_BUSY = 1u << 1;
constexpr uint32_t MDIO_REFUSED_RESET = 1u << 2;
constexpr unsigned MDIO_READ_DATA_LSB = 16;
}

// TABLES FOR THE DOCUMENT CHECK
// Each row names a register as its page's table does, with the page's
// access and bits columns. A row with a count stands for count registers
// at stride bytes apart.
struct RegisterRow {
  const char* page;
  const char* name;
  uint16_t offset;
  unsigned count;
  unsigned stride;
  const char* access;
  const char* bits;
};

// A field is found in its register's meaning text as "MSB:LSB WORDS" or
// "bit N WORDS".
struct FieldRow {
  const char* page;
  const char* name;
  unsigned msb;
  unsigned lsb;
  const char* words;
};

struct IndexRow {
  const char* table;
  const char* name;
  unsigned first;
  unsigned count;
};

inline const RegisterRow REGISTER_ROWS[] = {
    {"engine", "ID", engine::ID, 1, 4, "RO", ""},
    {"engine", "STATUS", engine::STATUS, 1, 4, "RO", ""},
    {"engine", "CYCLE", engine::CYCLE, 1, 4, "RO", ""},
    {"engine", "CALLS", engine::CALLS, 1, 4, "RO", ""},
    {"engine", "SNAPSHOT", engine::SNAPSHOT, 1, 4, "WO", ""},
    {"engine", "DESC", engine::DESC, 16, 4, "RW", ""},
    {"engine", "COUNT", engine::COUNT, 128, 4, "RO", ""},

    {"sequencer", "ID", sequencer::ID, 1, 4, "R", ""},
    {"sequencer", "CONTROL", sequencer::CONTROL, 1, 4, "R/W", ""},
    {"sequencer", "STATUS", sequencer::STATUS, 1, 4, "R", ""},
    {"sequencer", "SEED", sequencer::SEED, 1, 4, "W", ""},
    {"sequencer", "CALL_COUNT", sequencer::CALL_COUNT, 1, 4, "W", ""},
    {"sequencer", "RATE", sequencer::RATE, 1, 4, "W", ""},
    {"sequencer", "KEY_SPACE", sequencer::KEY_SPACE, 1, 4, "W", ""},
    {"sequencer", "INDEX_BASE", sequencer::INDEX_BASE, 1, 4, "W", ""},
    {"sequencer", "HOT_SHARE", sequencer::HOT_SHARE, 1, 4, "W", ""},
    {"sequencer", "HOT_INDEX", sequencer::HOT_INDEX, 1, 4, "W", ""},
    {"sequencer", "MAPS", sequencer::MAPS, 1, 4, "W", ""},
    {"sequencer", "OPERAND_LO", sequencer::OPERAND_LO, 1, 4, "W", ""},
    {"sequencer", "OPERAND_HI", sequencer::OPERAND_HI, 1, 4, "W", ""},
    {"sequencer", "TABLE_INDEX", sequencer::TABLE_INDEX, 1, 4, "R/W", ""},
    {"sequencer", "TABLE_DATA", sequencer::TABLE_DATA, 1, 4, "R/W", ""},
    {"sequencer", "SIGNATURE", sequencer::SIGNATURE, 1, 4, "R", ""},
    {"sequencer", "RESULTS", sequencer::RESULTS, 1, 4, "R", ""},
    {"sequencer", "ISSUED", sequencer::ISSUED, 1, 4, "R", ""},
    {"sequencer", "ERRORS", sequencer::ERRORS, 1, 4, "R", ""},

    {"packet", "FLOW_MAP", packet::FLOW_MAP, 1, 4, "RW", "3:0"},
    {"packet", "COUNTER_MAP", packet::COUNTER_MAP, 1, 4, "RW", "3:0"},
    {"packet", "LPM_MAP", packet::LPM_MAP, 1, 4, "RW", "3:0"},
    {"packet", "PHY_CONTROL", packet::PHY_CONTROL, 1, 4, "RW", "0"},
    {"packet", "STATUS", packet::STATUS, 1, 4, "RO", "1:0"},
    {"packet", "COUNTER_CLEAR", packet::COUNTER_CLEAR, 1, 4, "WO", "0"},
    {"packet", "RX_CONTROL", packet::RX_CONTROL, 1, 4, "RW", "0"},
    {"packet", "GOOD_FRAMES", packet::GOOD_FRAMES, 1, 4, "RO", "31:0"},
    {"packet", "CALLS_ISSUED", packet::CALLS_ISSUED, 1, 4, "RO", "31:0"},
    {"packet", "BAD_FCS", packet::BAD_FCS, 1, 4, "RO", "31:0"},
    {"packet", "RUNTS", packet::RUNTS, 1, 4, "RO", "31:0"},
    {"packet", "OVERSIZE", packet::OVERSIZE, 1, 4, "RO", "31:0"},
    {"packet", "NON_IPV4", packet::NON_IPV4, 1, 4, "RO", "31:0"},
    {"packet", "RX_ERRORS", packet::RX_ERRORS, 1, 4, "RO", "31:0"},
    {"packet", "BRIDGE_FULL", packet::BRIDGE_FULL, 1, 4, "RO", "31:0"},
    {"packet", "PARTIAL_FRAMES", packet::PARTIAL_FRAMES, 1, 4, "RO", "31:0"},
    {"packet", "CLOCK_LOSSES", packet::CLOCK_LOSSES, 1, 4, "RO", "31:0"},
    {"packet", "TX_CONTROL", packet::TX_CONTROL, 1, 4, "RW", "0"},
    {"packet", "TX_LENGTH", packet::TX_LENGTH, 1, 4, "RW", "10:0"},
    {"packet", "TX_GAP", packet::TX_GAP, 1, 4, "RW", "15:0"},
    {"packet", "TX_COUNT", packet::TX_COUNT, 1, 4, "RW", "31:0"},
    {"packet", "TX_FIELD", packet::TX_FIELD, 1, 4, "RW", "31:16, 8, 6:0"},
    {"packet", "TX_IDENT", packet::TX_IDENT, 1, 4, "RW", "16:0"},
    {"packet", "TEMPLATE", packet::TEMPLATE, 32, 4, "WO", "31:0"},

    {"trace", "CONTROL", trace::CONTROL, 1, 4, "rw", ""},
    {"trace", "STATUS", trace::STATUS, 1, 4, "ro", ""},
    {"trace", "WRITE_POINTER", trace::WRITE_POINTER, 1, 4, "ro", ""},
    {"trace", "RECORD_COUNT", trace::RECORD_COUNT, 1, 4, "ro", ""},
    {"trace", "DROP_COUNT", trace::DROP_COUNT, 1, 4, "ro", ""},
    {"trace", "READOUT_ADDRESS", trace::READOUT_ADDRESS, 1, 4, "rw", ""},
    {"trace", "READOUT_LENGTH", trace::READOUT_LENGTH, 1, 4, "rw", ""},
    {"trace", "WINDOW_CONTROL", trace::WINDOW_CONTROL, 1, 4, "rw", ""},
    {"trace", "WINDOW_STATUS", trace::WINDOW_STATUS, 1, 4, "ro", ""},
    {"trace", "PRETRIGGER", trace::PRETRIGGER, 1, 4, "rw", ""},
    {"trace", "MATCH", trace::MATCH, 1, 4, "rw", ""},
    {"trace", "MASK", trace::MASK, 1, 4, "rw", ""},
    {"trace", "TRIGGER_ROW", trace::TRIGGER_ROW, 1, 4, "ro", ""},
    {"trace", "WRITE_ROW", trace::WRITE_ROW, 1, 4, "ro", ""},
    {"trace", "FILL", trace::FILL, 1, 4, "ro", ""},
    {"trace", "WINDOW_ADDRESS", trace::WINDOW_ADDRESS, 1, 4, "rw", ""},
    {"trace", "WINDOW_DATA", trace::WINDOW_DATA, 12, 4, "ro", ""},
    {"trace", "WINDOW_STAMP", trace::WINDOW_STAMP, 1, 4, "ro", ""},

    {"status", "ID", status::ID, 1, 4, "R", ""},
    {"status", "STATUS", status::STATUS, 1, 4, "R", ""},
    {"status", "RESET_STATE", status::RESET_STATE, 1, 4, "R", ""},
    {"status", "RESET_HOLD", status::RESET_HOLD, 1, 4, "RW", ""},
    {"status", "RESET_PULSE", status::RESET_PULSE, 1, 4, "W", ""},
    {"status", "PINS", status::PINS, 1, 4, "R", ""},
    {"status", "BUILD_ID", status::BUILD_ID, 1, 4, "R", ""},
    {"status", "LOSS_COUNT", status::LOSS_COUNT, 4, 4, "R", ""},
    {"status", "MDIO_COMMAND", status::MDIO_COMMAND, 1, 4, "RW", ""},
    {"status", "MDIO_STATUS", status::MDIO_STATUS, 1, 4, "R", ""},
};

inline const FieldRow FIELD_ROWS[] = {
    {"engine", "STATUS", 0, 0, "ready"},
    {"sequencer", "CONTROL", 0, 0, "START"},
    {"sequencer", "CONTROL", 1, 1, "STOP"},
    {"sequencer", "CONTROL", 8, 8, "host mode requested"},
    {"sequencer", "STATUS", 0, 0, "running"},
    {"sequencer", "STATUS", 1, 1, "done"},
    {"sequencer", "STATUS", 2, 2, "host mode in force"},
    {"sequencer", "STATUS", 3, 3, "mode change pending"},
    {"sequencer", "STATUS", 12, 8, "results outstanding"},
    {"packet", "STATUS", 0, 0, "receive clock lost"},
    {"packet", "STATUS", 1, 1, "transmitter busy"},
    {"packet", "TX_FIELD", 8, 8, "enable"},
    {"packet", "TX_IDENT", 16, 16, "enable"},
    {"packet", "TX_IDENT", 15, 0, "IPv4 identification"},
    {"trace", "CONTROL", 0, 0, "trace enable"},
    {"trace", "CONTROL", 1, 1, "ring mode"},
    {"trace", "STATUS", 0, 0, "SDRAM ready"},
    {"trace", "STATUS", 1, 1, "store full"},
    {"trace", "STATUS", 2, 2, "wrapped"},
    {"trace", "STATUS", 3, 3, "readout busy"},
    {"trace", "WINDOW_STATUS", 0, 0, "armed"},
    {"trace", "WINDOW_STATUS", 1, 1, "triggered"},
    {"trace", "WINDOW_STATUS", 2, 2, "done"},
    {"trace", "READOUT_ADDRESS", 23, 0, "first word"},
    {"trace", "READOUT_LENGTH", 23, 0, "words"},
    {"status", "STATUS", 0, 0, "PLL locked"},
    {"status", "STATUS", 1, 1, "engine ready"},
    {"status", "STATUS", 7, 4, "receive clock"},
    {"status", "MDIO_COMMAND", 15, 0, "write data"},
    {"status", "MDIO_COMMAND", 20, 16, "register"},
    {"status", "MDIO_COMMAND", 25, 21, "PHY address"},
    {"status", "MDIO_COMMAND", 29, 28, "port"},
    {"status", "MDIO_COMMAND", 31, 31, "write"},
    {"status", "MDIO_STATUS", 0, 0, "busy"},
    {"status", "MDIO_STATUS", 1, 1, "last command refused because a frame"},
    {"status", "MDIO_STATUS", 2, 2, "last command refused because the PHY"},
    {"status", "MDIO_STATUS", 31, 16, "data of the last read"},
};

// Counter index and record layouts, as the pages' tables give them
inline const IndexRow INDEX_ROWS[] = {
    {"counter", "CYCLE_LOW", counter::CYCLE_LOW, 1},
    {"counter", "CYCLE_HIGH", counter::CYCLE_HIGH, 1},
    {"counter", "ENGINE_RESETS", counter::ENGINE_RESETS, 1},
    {"counter", "PORT_ACCEPTED", counter::PORT_ACCEPTED, 16},
    {"counter", "PORT_WAITING", counter::PORT_WAITING, 16},
    {"counter", "BANK_ACCEPTED", counter::BANK_ACCEPTED, 8},
    {"counter", "BANK_PARKED", counter::BANK_PARKED, 8},
    {"counter", "BANK_WAITING", counter::BANK_WAITING, 8},
    {"counter", "RESULT_HELD", counter::RESULT_HELD, 16},
    {"counter", "WALKS", counter::WALKS, 2},
    {"counter", "NODE_READS", counter::NODE_READS, 2},
};

// RECORD LAYOUT
namespace record {
constexpr unsigned VALUE_LSB = 0;
constexpr unsigned STATUS_LSB = 64;
constexpr unsigned KIND_LSB = 67;
constexpr unsigned PORT_LSB = 69;
constexpr unsigned FRAME_LSB = 71;
constexpr unsigned STAMP_LSB = 80;
constexpr unsigned MARKER_DROPPED_LSB = 0;
constexpr unsigned MARKER_CAUSE_FIFO = 64;
constexpr unsigned MARKER_CAUSE_FULL = 65;
constexpr unsigned MARKER_CAUSE_CLOCK = 66;
constexpr unsigned KIND_FLOW = 0;
constexpr unsigned KIND_COUNTER = 1;
constexpr unsigned KIND_LPM = 2;
constexpr unsigned KIND_MARKER = 3;
constexpr unsigned WINDOW_VALID = 0;
constexpr unsigned WINDOW_PORT_LSB = 1;
constexpr unsigned WINDOW_OP_LSB = 5;
constexpr unsigned WINDOW_MAP_LSB = 9;
constexpr unsigned WINDOW_STATUS_LSB = 13;
constexpr unsigned WINDOW_DIGEST_LSB = 16;
constexpr unsigned WINDOW_VALUE_LSB = 32;
}

inline const FieldRow RECORD_ROWS[] = {
    {"record", "value", 63, record::VALUE_LSB, ""},
    {"record", "status", 66, record::STATUS_LSB, ""},
    {"record", "call kind", 68, record::KIND_LSB, ""},
    {"record", "port", 70, record::PORT_LSB, ""},
    {"record", "frame number", 79, record::FRAME_LSB, ""},
    {"record", "cycle stamp", 95, record::STAMP_LSB, ""},
    {"marker", "dropped", 31, record::MARKER_DROPPED_LSB, ""},
    {"marker", "cause FIFO", record::MARKER_CAUSE_FIFO, record::MARKER_CAUSE_FIFO, ""},
    {"marker", "cause store full", record::MARKER_CAUSE_FULL, record::MARKER_CAUSE_FULL, ""},
    {"marker", "cause clock loss", record::MARKER_CAUSE_CLOCK, record::MARKER_CAUSE_CLOCK, ""},
    {"marker", "call kind", 68, record::KIND_LSB, ""},
    {"marker", "port", 70, record::PORT_LSB, ""},
    {"marker", "cycle stamp", 95, record::STAMP_LSB, ""},
    {"window", "valid", 0, record::WINDOW_VALID, ""},
    {"window", "request port", 4, record::WINDOW_PORT_LSB, ""},
    {"window", "operation", 8, record::WINDOW_OP_LSB, ""},
    {"window", "map id", 12, record::WINDOW_MAP_LSB, ""},
    {"window", "status", 15, record::WINDOW_STATUS_LSB, ""},
    {"window", "key digest", 31, record::WINDOW_DIGEST_LSB, ""},
    {"window", "value", 95, record::WINDOW_VALUE_LSB, ""},
};

// HOST PROTOCOL
namespace protocol {
constexpr uint8_t COMMAND_SYNC = 0xA5;
constexpr uint8_t RESPONSE_SYNC = 0x5A;
constexpr uint8_t ECHO = 0x00;
constexpr uint8_t REGISTER_WRITE = 0x01;
constexpr uint8_t REGISTER_READ = 0x02;
constexpr uint8_t HOST_CALL = 0x03;
constexpr uint8_t TRACE_READ = 0x04;
constexpr uint8_t RESPONSE_FLAG = 0x80;
constexpr uint8_t ERROR_RESPONSE = 0xE0;
constexpr unsigned MAX_TRACE_WORDS = 16383;
constexpr unsigned MAX_COMMAND_LENGTH = 64;
constexpr unsigned MAX_OUTSTANDING_CALLS = 16;
constexpr uint8_t REASON_UNKNOWN_CODE = 1;
constexpr uint8_t REASON_BAD_LENGTH = 2;
constexpr uint8_t REASON_BAD_CHECK = 3;
constexpr uint8_t REASON_TRUNCATED = 4;
constexpr uint8_t REASON_BAD_ARGUMENT = 5;
constexpr uint8_t REASON_BUS_TIMEOUT = 6;
constexpr uint8_t REASON_CALL_TIMEOUT = 7;
}

}

#endif
