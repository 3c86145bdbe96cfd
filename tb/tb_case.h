// Test case files: case.json, regs.txt, det_*.txt, expect_*.txt
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "tb_json.h"

constexpr int PACKET_WORDS = 653;
constexpr int LINE_BYTES = 256;
constexpr int DATA_LANES = 8;

struct DetRecord {
    uint32_t gap = 0;
    bool stopped = false;
    std::array<std::array<uint8_t, LINE_BYTES>, DATA_LANES + 1> lanes{};  // lane 8 is the frame lane
};

struct Packet {
    uint16_t sid = 0;
    uint32_t row = 0;
    std::array<uint32_t, PACKET_WORDS> words{};  // frame nibble in bits 27:24
};

// Byte n of a packet, three bytes to a word, first byte in bits 23:16
inline unsigned packet_byte(const std::array<uint32_t, PACKET_WORDS>& words, int n) {
    return (words[n / 3] >> (16 - 8 * (n % 3))) & 0xFF;
}

// A register access of regs.txt. A plain write must end without error, and a checked access
// (R, WE, RE) must get the reply it names.
struct RegWrite {
    uint16_t addr = 0;
    uint32_t data = 0;
    std::string origin;
    long period = -1;  // line period at which the access is issued, -1 before traffic, kAtEnd after the read-back
    bool write = true;
    bool checked = false;
    int error = 0;
    uint32_t rdata = 0;
    uint32_t mask = 0xFFFFFFFF;  // bits of rdata compared
};

constexpr long kAtEnd = -2;

// A register access tied to a reset event and the reply it must get
struct RegCheck {
    bool active = false;
    bool write = false;
    uint16_t addr = 0;
    uint32_t data = 0;
    int error = 0;
    long long rdata = -1;  // -1: any value
    uint32_t mask = 0xFFFFFFFF;  // bits of rdata compared
};

struct StuckPair {
    int group = 0, lane = 0, level = 0;
    long first = 0, last = 0;
};

struct CaseEvent {
    long period = 0;
    std::string kind;
    int group = -1;
    int link = -1;
    std::string domain;
    double offset_ns = 0;     // after the end of line period - 1
    long offset_bytes = 0;    // clock_stop: idle bytes of the gap sent before the clock stops;
                              // clock_restart: bytes of the gap that pass before the clock runs
    long line_bytes = 0;      // clock_stop: bytes of line period - 1 sent before the clock stops
    double width_ns = 0;      // trigger: time the trigger_in pin is held high
    RegCheck during;          // issued while the domain is in reset
    RegCheck after;           // taken in the first cycle after the reset ends
    std::string reset_follows;  // a domain that must enter reset once this one has left it
    std::vector<std::string> with;  // other domains whose bits go in the same write
    std::string preceded_by;    // a domain reset after the write and ended before this one enters reset
    double off_ns = 0;          // power_cycle: time with reset_n held low
};

// A command the host sends at a line period, and the reply it must get
struct HostCommand {
    long period = 0;
    int opcode = 0;
    uint16_t address = 0, count = 0;
    uint32_t first = 0;
    std::vector<uint32_t> data;
    long long sequence = -1;  // -1: the host's own counter
    long session = -1;        // -1: the host's current session
    long long restart = -1;   // the host restarts and numbers from this before the command
    int copies = 1;           // sent this many times with one sequence number
    double gap_ns = 2000;     // from a reply to the next copy
    double timeout_us = -1;   // -1: the host's default
    int station = 0;          // 1: sent by the second host
    bool concurrent = false;  // the second host sends it while a command of the first is in flight
    int lost_replies = 0;     // replies lost before the host sees them, each followed by a resend
    bool answered = true;     // false: the command must be dropped without a reply
    int status = 0;
    long reply_count = -1, reply_session = -1, reply_opens = -1;
    std::vector<uint32_t> words;
    uint32_t mask = 0xFFFFFFFF;
    std::string before_reset;  // a domain whose reset must start only after the first reply
};

// Reset register bit of a domain, -1 for an unknown name
inline int reset_bit(const std::string& domain) {
    static const char* const names[] = {"core", "det_a", "det_b", "link_a", "link_b", "sys", "sdram_rd", "eth_rx", "osc"};
    for (int bit = 0; bit < 9; bit++)
        if (domain == names[bit]) return bit;
    return -1;
}

// Closed range of a statistics counter, low < 0 when not checked
struct CounterRange {
    long low = -1, high = -1;
};

struct AllowedMissing {
    int link = 0;
    uint32_t sid = 0, first = 0, last = 0;
};

struct RowRange {
    uint32_t sid = 0, first = 0, last = 0;
};

// A row in production when a group goes down
struct LossRow {
    uint32_t sid = 0, row = 0;
    int group = 0;
    bool has_extra = false;
    std::vector<int> extra[2];  // fetch cycles beyond one of each quad, per half row (480 each)
};

// A stripe whose column origin must step one column at a time in one direction
struct OriginWalk {
    uint32_t sid = 0;
    int direction = 0;  // +1 up, -1 down
    long steps = 0;     // at least this many steps
};

struct ExpectedSummary {
    long rows = 0, invalid = 0, flagged = 0, span = 0, stripe_end = 0, group_a_out = 0, group_b_out = 0;
    uint32_t mask_or = 0;
};

struct Case {
    std::string dir, name;
    std::string host = "sys";  // register path: the sys master, or "ethernet"
    uint64_t host_seed = 0;    // seed of the hosts' open numbers
    int knots = 0;
    long line_periods = 0;
    long long first_line_index = 0;
    double trigger_period_ns = 0;
    double ppm_det[2] = {0, 0};
    double ppm_osc = 0;
    std::vector<CaseEvent> events;
    std::vector<StuckPair> stuck;
    std::vector<AllowedMissing> allowed_missing;
    std::vector<RowRange> may_be_invalid;
    long rows_expected[2] = {0, 0};
    std::vector<long> line_errors;
    long header_errors[2] = {0, 0};
    ExpectedSummary summary[2];

    std::vector<RegWrite> regs;
    std::vector<DetRecord> det[2];
    std::vector<Packet> expect[2];
    std::vector<Packet> invalid[2];  // INVALID packets of rows that may leave on the start limit
    std::vector<Packet> alternative[2];  // other packets that a row may arrive as (optional files)
    std::vector<LossRow> loss_rows;
    std::vector<OriginWalk> origin_walks;
    std::vector<Packet> loss[2];         // the loss rows built with their group left out (optional files)

    // Statistics at the end of the case: per group DOWN, RELOCKS, LEFT_OUT, per link ROWS_SENT and
    // ROWS_NOT_SENT, and ROWS_INVALID and ROWS_SKIPPED
    CounterRange down[2], relocks[2], left_out[2], rows_sent[2], rows_not_sent[2];
    CounterRange rows_invalid, rows_skipped, span_rows;
    CounterRange worst_row;  // WORST_ROW in core cycles, where the case bounds it
    bool has_counters = false;

    std::vector<HostCommand> host_commands;
    std::vector<std::pair<int, long>> resets;  // reset bit, times its domain must enter reset after the load
    std::vector<RegCheck> end_reads;           // read over Ethernet after the statistics
};

// Throws std::runtime_error naming the file and line on any missing file or unparsed line.
Case load_case(const std::string& dir);

ExpectedSummary summarize(const std::vector<Packet>& packets);
