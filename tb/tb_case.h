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

struct RegWrite {
    uint16_t addr = 0;
    uint32_t data = 0;
    std::string origin;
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
};

struct AllowedMissing {
    int link = 0;
    uint32_t sid = 0, first = 0, last = 0;
};

struct RowRange {
    uint32_t sid = 0, first = 0, last = 0;
};

struct ExpectedSummary {
    long rows = 0, invalid = 0, flagged = 0, span = 0, stripe_end = 0, group_a_out = 0, group_b_out = 0;
    uint32_t mask_or = 0;
};

struct Case {
    std::string dir, name;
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
};

// Throws std::runtime_error naming the file and line on any missing file or unparsed line.
Case load_case(const std::string& dir);

ExpectedSummary summarize(const std::vector<Packet>& packets);
