// Comparator link decoder and row checker
#pragma once
#include <algorithm>
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "tb_case.h"

uint16_t crc16_ccitt(const uint8_t* bytes, size_t count, uint16_t crc = 0xFFFF);

struct LinkCounts {
    long packets = 0;           // complete packets decoded
    long rows_checked = 0;      // packets matched to an expected row
    long rows_exact = 0;
    long rows_invalid_instead = 0;  // listed rows that arrived as their INVALID packet
    long rows_alternative = 0;      // rows that arrived as one of their alternative packets
    long rows_loss = 0;             // loss rows that keep the fetch boundary rule
    long broken_gaps = 0;           // allowed-missing ranges whose missing rows are not one run
    long late = 0;                  // packets ending after the deadline, counted from the last pixel of LAST
    long without_lines = 0;         // packets of rows without source lines, which have no deadline
    double worst_latency_us = 0;
    long mismatched_rows = 0;
    long mismatched_words = 0;
    long missing = 0;           // expected, not allowed missing, not received
    long missing_allowed = 0;
    long extra = 0;             // unknown or repeated rows
    long out_of_order = 0;
    long framing_errors = 0;    // frame nibble sequence, nibble phase, idle data
    long cut_by_reset = 0;      // framing errors while the link was being reset
    long header_crc_bad = 0;    // self-check of received packets
    long payload_crc_bad = 0;
};

// Beamlets that the pixels of a link's half row use from quad `quad` (0 to 480) of the half on
unsigned beamlets_from_quad(int link, int quad);

// The fetch boundary rule for a row in production when group `group` went down. Its pixels are
// those of `included` in the quads fetched before the loss and those of `left_out` (the row built
// without the group) in the quads after it, and each pixel of the quad at the boundary is one or
// the other. The header is that of `included` except the sub-field mask, which adds the group's
// beamlets that the quads from the boundary on use, and FLAGGED.
struct LossVerdict {
    bool ok = false;
    int first = -1, last = -1;  // boundary quads of the half row that the packet allows
    std::string why;
};
LossVerdict check_loss_row(int link, int group, const std::array<uint32_t, PACKET_WORDS>& included,
                           const std::array<uint32_t, PACKET_WORDS>& left_out,
                           const std::array<uint32_t, PACKET_WORDS>& got);

// Both half engines make their first fetch of a row in the same cycle and see a group loss in the
// same cycle, and quad q of a half is first fetched q cycles after the first fetch plus the extra
// cycles of the split quads before it. These are the cycles, from the first fetch, at which the loss
// can have reached a half row with the verdict's boundary quads. An open range has no upper end.
struct LossCycles {
    long low = 0, high = 0;
    bool bounded_below = true, bounded_above = true;
};
LossCycles loss_cycles(const LossVerdict& v, const std::vector<int>& extra);

// Empty when the two halves of a loss row allow one common loss cycle, else the reason
std::string compare_loss_halves(const LossVerdict& a, const LossVerdict& b, const std::vector<int>& extra_a,
                                const std::vector<int>& extra_b);

// Empty when the column origins of a stripe, in the order of their rows, step by one column in
// `direction` (+1 or -1) and never back, at least `steps` times, else the reason
std::string check_origin_walk(const std::vector<int32_t>& origins, int direction, long steps);

class RowChecker {
public:
    RowChecker(int link, const std::vector<Packet>& expected, const std::vector<AllowedMissing>& allowed,
               long limit_rows, int report_limit, int words_per_row);

    // INVALID packets that listed rows may arrive as instead of their expected packet
    void allow_invalid(const std::vector<Packet>& invalid);
    // Time of the last pixel of a line in the group that sent it first, negative if unknown
    std::function<double(uint32_t line)> last_pixel_ps;
    double deadline_us = 64.0;

    // Other packets that a row may arrive as, any number per row
    void allow_alternatives(const std::vector<Packet>& alternatives);
    // Rows in production when a group went down, with their packets built without the group
    void allow_losses(const std::vector<Packet>& left_out, const std::vector<LossRow>& rows);
    // Sees every decoded packet before it is checked
    std::function<void(const std::vector<uint32_t>& words, uint64_t time_ps)> observer;

    void check(const std::vector<uint32_t>& words, uint64_t time_ps);
    void framing_error(const std::string& what, uint64_t time_ps);
    // A reset of the link may cut a packet on the wire, so framing errors are allowed meanwhile
    void set_reset_window(bool open) { reset_window_ = open; }
    void finish();
    bool all_received() const;
    long required_received() const { return required_seen_; }
    long required_total() const { return required_total_; }

    LinkCounts counts;
    std::vector<std::string> notes;
    std::map<uint64_t, LossVerdict> loss_verdicts;      // every loss row received, by sid << 32 | row
    std::map<uint32_t, std::vector<int32_t>> origins;   // column origin of each expected row, per sid

private:
    int link_;
    const std::vector<Packet>& expected_;
    const std::vector<AllowedMissing>& allowed_;
    std::map<uint64_t, size_t> index_;
    std::map<uint64_t, const Packet*> invalid_;
    std::multimap<uint64_t, const Packet*> alternatives_;
    std::map<uint64_t, std::pair<const Packet*, int>> losses_;
    std::vector<bool> seen_;
    std::vector<bool> required_;
    long required_total_ = 0, required_seen_ = 0;
    long last_index_ = -1;
    int report_limit_;
    int words_per_row_;
    bool reset_window_ = false;
    int reported_ = 0;

    bool is_allowed_missing(const Packet& p) const;
    void note(const std::string& text);
};

// Samples one link's pins in the middle of each bit and rebuilds packets.
class LinkDecoder {
public:
    explicit LinkDecoder(RowChecker& checker) : checker_(checker) {}

    // After every evaluation: clock level now
    void observe_clock(uint64_t now, int clock_level);
    // Sample time, or UINT64_MAX if none is pending
    uint64_t sample_time() const { return sample_pending_ ? sample_at_ : UINT64_MAX; }
    void sample(uint64_t now, int frame, unsigned data);

    long bits = 0;
    long edges = 0;
    uint64_t first_edge = 0, latest_edge = 0, longest_gap = 0;

    // The link clocks stop while the board is off, so the measurement starts again at power-on
    uint64_t longest_gap_before = 0;
    void restart_clock() {
        longest_gap_before = std::max(longest_gap_before, longest_gap);
        longest_gap = 0;
        edges = 0;
        last_clock_ = -1;
    }

    double clock_mhz() const {
        return edges > 1 ? (edges - 1) / 2.0 / ((latest_edge - first_edge) * 1e-12) * 1e-6 : 0.0;
    }

private:
    RowChecker& checker_;
    int last_clock_ = -1;
    uint64_t last_edge_ = 0;
    uint64_t half_period_ = 0;
    bool sample_pending_ = false;
    uint64_t sample_at_ = 0;
    int clock_in_bit_ = 0;

    int zeros_ = 0;
    bool in_packet_ = false;
    int bit_in_nibble_ = 0;
    unsigned frame_nibble_ = 0;
    uint32_t data_word_ = 0;
    bool idle_noted_ = false;
    bool resync_ = false;
    std::vector<uint32_t> words_;

    void end_packet();
};
