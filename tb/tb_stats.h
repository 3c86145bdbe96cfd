// Statistics, histogram and relock checks of the top-level testbench
#pragma once
#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "tb_case.h"
#include "tb_host.h"
#include "tb_link.h"

class Vtb_top;

// Register accesses as the host sees them, with the reply status of the host port (0 OK,
// 1 REFUSED, 2 ADDRESS, 3 TIMEOUT, 4 RESET). A read stops at the first access that fails.
struct RegisterPort {
    using Done = std::function<void(int status, const std::vector<uint32_t>& words)>;
    std::function<void(uint16_t address, uint16_t count, Done done)> read;
    std::function<void(uint16_t address, const std::vector<uint32_t>& data, Done done)> write;

    // A port made of single accesses, each answered with error and rdata as on the register bus
    using Reply = std::function<void(bool error, uint32_t rdata)>;
    using Single = std::function<void(bool write, uint16_t address, uint32_t data, Reply reply)>;
    static RegisterPort from_single(Single single);
    // Commands through the Ethernet host, one per read or write; no reply gives status -1
    static RegisterPort from_host(HostPort& host);
};

class StatsChecks {
public:
    // Reads the statistics keys of case.json and the files they name; throws on a bad case
    void load(const Case& c);
    void connect(RegisterPort port) { port_ = port; }
    // Times at which each domain entered reset, indexed by reset bit
    void domain_resets(const std::vector<double>* starts) { reset_starts_ = starts; }

    // Start of record period of a group, from the detector driver
    void line_period(int group, long period, double time_ps);
    // After every evaluation of the model
    void observe(double now_ps, const Vtb_top& top);
    // Every packet decoded on a link
    void packet(int link, const std::vector<uint32_t>& words, double time_ps);
    // Reads at the end of the case
    void read_back();
    bool idle() const { return outstanding_ == 0; }

    // Prints the figures and adds what failed; complete is false for smoke runs and time-outs
    void report(const std::vector<double>* line_starts, const LinkCounts* counts, bool complete,
                std::vector<std::string>& failures);

private:
    struct Access {
        long period = -1;  // -1 at the end of the case
        double offset_ns = 0;
        bool write = false;
        uint16_t address = 0;
        uint32_t data = 0;
        int status = 0;
        long long rdata = -1;
        uint32_t mask = 0xFFFFFFFF;
        bool done = false;
        int got_status = -1;
        uint32_t got_rdata = 0;
        double issued_ps = -1, answered_ps = -1;
    };

    struct Pending {
        double due_ps;
        size_t access;
    };

    const Case* case_ = nullptr;
    RegisterPort port_;
    long outstanding_ = 0;
    double now_ps_ = 0;

    std::vector<Access> accesses_;
    std::vector<Pending> pending_;

    bool saturation_checked_ = false;
    std::array<long, 16> saturated_expected_{};
    std::array<long, 16> saturated_{};
    int saturated_status_ = -1;

    bool histogram_checked_ = false;
    long histogram_start_ = 0, histogram_lines_ = 0;
    std::array<long, 2> counted_first_{}, counted_last_{};
    std::vector<std::array<uint32_t, 256>> bins_expected_, bins_;
    std::array<int, 16> bins_status_{};
    bool saturating_ = false;  // every counted pixel is 255, so the bins of a beamlet equal its SATURATED

    // A line cut by a det reset, whose counted pixels follow from the time of the reset
    bool reset_line_checked_ = false;
    int reset_group_ = 0;
    long reset_period_ = 0, held_bytes_ = 0;
    const std::vector<double>* reset_starts_ = nullptr;

    bool relock_checked_ = false;
    int relock_group_ = 0;
    long relock_return_period_ = 0, relock_readable_period_ = 0, relock_lines_ = 0, relock_limit_ = 0;
    std::array<double, 2> last_toggle_ps_{-1, -1};
    std::array<int, 2> last_clock_{-1, -1};
    std::array<double, 2> clock_return_ps_{-1, -1};
    bool readable_low_seen_ = false;
    double readable_ps_ = -1;
    long readable_line_ = -1;
    long other_flagged_[2] = {0, 0};
    std::vector<std::string> other_flag_notes_;

    // Edge clock restarts as four-phase handshakes: requested, done, request low, done low
    bool handshakes_checked_ = false;
    std::array<long, 2> handshakes_expected_{}, handshakes_{};
    std::array<int, 2> handshake_phase_{};
    std::vector<std::string> handshake_errors_;
    void observe_handshakes(double now_ps, const Vtb_top& top);

    void issue(size_t index);
    void check_access(const Access& a, std::vector<std::string>& failures) const;
};
