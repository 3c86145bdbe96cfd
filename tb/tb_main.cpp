// Top-level testbench: detector drivers, register loading, link decoders and the per-case verdict
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "svdpi.h"
#include "verilated.h"

#include "tb_capture.h"
#include "tb_case.h"
#include "tb_detector.h"
#include "tb_hooks.h"
#include "tb_host.h"
#include "tb_leds.h"
#include "tb_link.h"
#include "tb_record.h"
#include "tb_stats.h"

// Initial values of the whole model and the settling of its logic, as Verilator generates them
void Vtb_top___024root___eval_static(Vtb_top___024root* vlSelf);
void Vtb_top___024root___eval_settle(Vtb_top___024root* vlSelf);

namespace {

struct Options {
    std::string case_dir;
    double wall_limit_s = 0;
    long smoke_rows = 0;
    double drift_ppm = 20;
    double phy_ppm = -35;
    int report_limit = 12;
    int words_per_row = 4;
    double drain_us = 200;
    int row_cycle_limit = 0;  // WORST_ROW bound, checked only when given
    long damage_tx_byte = -1;
    double deadline_us = 64;
    double phy_reset_us = 0;  // PHY reset length of the image, checked only when given
    std::string record;  // stem of the pin recording files, none when empty
};

[[noreturn]] void usage(const char* message) {
    std::fprintf(stderr,
                 "%s\nusage: Vtb_top --case DIR [--wall SECONDS] [--smoke ROWS] "
                 "[--drift PPM] [--phy-ppm PPM] [--report N] [--words N] [--drain US] [--row-limit CYCLES] [--damage-tx BYTE]\n"
                 "       [--deadline US] [--phy-reset-us US] [--record STEM]\n",
                 message);
    std::exit(2);
}

Options parse_options(int argc, char** argv) {
    Options o;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        if (a[0] == '+') continue;  // Verilator plusargs
        if (i + 1 >= argc) usage(("missing value for " + a).c_str());
        if (a == "--case") o.case_dir = argv[++i];
        else if (a == "--wall") o.wall_limit_s = std::atof(argv[++i]);
        else if (a == "--smoke") o.smoke_rows = std::atol(argv[++i]);
        else if (a == "--drift") o.drift_ppm = std::atof(argv[++i]);
        else if (a == "--phy-ppm") o.phy_ppm = std::atof(argv[++i]);
        else if (a == "--report") o.report_limit = std::atoi(argv[++i]);
        else if (a == "--words") o.words_per_row = std::atoi(argv[++i]);
        else if (a == "--drain") o.drain_us = std::atof(argv[++i]);
        else if (a == "--row-limit") o.row_cycle_limit = std::atoi(argv[++i]);
        else if (a == "--damage-tx") o.damage_tx_byte = std::atol(argv[++i]);
        else if (a == "--deadline") o.deadline_us = std::atof(argv[++i]);
        else if (a == "--phy-reset-us") o.phy_reset_us = std::atof(argv[++i]);
        else if (a == "--record") o.record = argv[++i];
        else usage(("unknown option " + a).c_str());
    }
    if (o.case_dir.empty()) usage("no case given");
    return o;
}

// Free-running square wave with a fixed ppm
struct SquareClock {
    double half_ps;
    double next = 0;
    int level = 0;

    SquareClock(double mhz, double ppm, double phase_ps) : half_ps(5e5 / (mhz * (1.0 + ppm * 1e-6))), next(phase_ps) {}
    void fire() {
        level ^= 1;
        next += half_ps;
    }
};

// Reset register bits of the domains
struct ResetBits {
    const char* domain;
    int bit;
};
const ResetBits kResetBits[] = {
    {"core", 0}, {"det_a", 1}, {"det_b", 2}, {"link_a", 3}, {"link_b", 4},
    {"sys", 5}, {"sdram_rd", 6}, {"eth_rx", 7}, {"osc", 8},
};

// sys, eth_rx and osc get one reset per write of their bit, and the bit reads 0
constexpr uint32_t kOneShotResetBits = 1u << 5 | 1u << 7 | 1u << 8;

// Register addresses
constexpr uint16_t REG_ID = 0x0000;
constexpr uint16_t REG_VERSION = 0x0001;
constexpr uint16_t REG_RESET = 0x0002;
constexpr uint16_t REG_LINE_ERRORS = 0x0300;
constexpr uint16_t REG_HEADER_ERRORS = 0x0320;
constexpr uint16_t REG_GROUP_COUNTS = 0x0322;
constexpr uint16_t REG_ROWS_SENT = 0x0328;
constexpr uint16_t REG_ROWS_INVALID = 0x032A;
constexpr uint16_t REG_ROWS_NOT_SENT = 0x032B;
constexpr uint16_t REG_DELAY = 0x0140;
constexpr uint16_t REG_DELAY_F = 0x0150;
constexpr uint16_t REG_ROWS_SKIPPED = 0x032D;
constexpr uint16_t REG_SPAN_ROWS = 0x032E;
constexpr uint16_t REG_WORST_ROW = 0x032F;
constexpr uint16_t REG_SYS_STATUS = 0x0906;
constexpr uint32_t SYS_STATUS_SDRAM_READY = 1u << 3;
constexpr uint32_t ID_VALUE = 0x41534D31;

// Register bus master in the sys domain, registered like the host port will be
class RegisterMaster {
public:
    using Reply = std::function<void(bool error, uint32_t rdata)>;

    struct Access {
        bool write = true;
        uint16_t addr = 0;
        uint32_t data = 0;
        std::string origin;
        Reply reply;
        bool judged = false;  // the caller judges the reply, so an error is not counted here
    };

    void write(const RegWrite& w, Reply reply = nullptr, bool judged = false) {
        queue_.push_back({true, w.addr, w.data, w.origin, reply, judged});
    }
    void access(const RegWrite& w, Reply reply) {
        queue_.push_back({w.write, w.addr, w.data, w.origin, reply, true});
    }
    void read(uint16_t addr, const std::string& origin, Reply reply) {
        queue_.push_back({false, addr, 0, origin, reply});
    }
    bool idle() const { return queue_.empty() && !busy_; }
    bool busy() const { return busy_; }

    // Present an access at once, ahead of the queue, right after edge() of the same sys edge
    void start_now(const Access& a, long cycle) {
        current_ = a;
        busy_ = true;
        started_ = cycle;
        req = 1;
        write_enable = a.write;
        addr = a.addr;
        wdata = a.data;
    }

    // While held, queued accesses wait, so that the master is free when a reset ends
    bool hold = false;

    // At a sys clock rising edge, with the levels just before the edge. Like the host port, the
    // master is idle while sys is in reset, and an access cut off by the reset is dropped.
    void edge(bool in_reset, bool ack, bool error, uint32_t rdata, long cycle) {
        if (in_reset) {
            if (busy_) {
                interrupted++;
                std::printf("register access %04X (%s) cut off by a sys reset\n", current_.addr,
                            current_.origin.c_str());
                if (current_.reply) current_.reply(true, 0xFFFFFFFF);
            }
            busy_ = false;
            req = 0;
            return;
        }
        if (busy_) {
            if (ack) {
                busy_ = false;
                req = 0;
                completed++;
                if (current_.write && error && !current_.judged) {
                    errors++;
                    if (errors <= 8)
                        std::printf("register write %04X = %08X (%s) ended with error=1, rdata %u\n",
                                    current_.addr, current_.data, current_.origin.c_str(), rdata);
                }
                if (current_.reply) current_.reply(error, rdata);
                return;
            }
            if (cycle - started_ > 4096) {
                timeouts++;
                std::printf("register access %04X (%s) got no acknowledgement in 4096 sys cycles\n",
                            current_.addr, current_.origin.c_str());
                busy_ = false;
                req = 0;
                if (current_.reply) current_.reply(true, 0xFFFFFFFF);
            }
            return;
        }
        if (ack) spurious_acks++;
        if (queue_.empty() || hold) return;
        current_ = queue_.front();
        queue_.pop_front();
        busy_ = true;
        started_ = cycle;
        req = 1;
        write_enable = current_.write;
        addr = current_.addr;
        wdata = current_.data;
    }

    int req = 0, write_enable = 0;
    uint16_t addr = 0;
    uint32_t wdata = 0;
    long completed = 0, errors = 0, timeouts = 0, spurious_acks = 0, interrupted = 0;

private:
    std::deque<Access> queue_;
    Access current_;
    bool busy_ = false;
    long started_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
    Options options = parse_options(argc, argv);
    auto wall_start = std::chrono::steady_clock::now();
    std::string case_label = options.case_dir;
    while (!case_label.empty() && case_label.back() == '/') case_label.pop_back();
    case_label = case_label.substr(case_label.find_last_of('/') + 1);

    // Case files
    Case c;
    StatsChecks stats;
    LedChecks leds;
    try {
        c = load_case(options.case_dir);
        stats.load(c);
        leds.load(c);
    } catch (const std::exception& e) {
        std::printf("case %s cannot be read: %s\n", case_label.c_str(), e.what());
        std::printf("RESULT tb case=%s FAIL reason=case-files\n", case_label.c_str());
        return 1;
    }
    case_label = c.name;

    std::vector<std::string> failures;
    for (int link = 0; link < 2; link++) {
        ExpectedSummary s = summarize(c.expect[link]), x = c.summary[link];
        if (s.rows != x.rows || s.invalid != x.invalid || s.flagged != x.flagged || s.span != x.span ||
            s.stripe_end != x.stripe_end || s.group_a_out != x.group_a_out || s.group_b_out != x.group_b_out ||
            s.mask_or != x.mask_or)
            failures.push_back(std::string("expect_") + (link ? "b" : "a") +
                               ".txt disagrees with the expected summary in case.json");
    }

    // Cross-check of stop records against clock events
    for (int g = 0; g < 2; g++) {
        bool stopped = false;
        for (long n = 0; n < c.line_periods; n++) {
            bool stop_event = false, restart_event = false;
            for (const CaseEvent& e : c.events) {
                if (e.group != g || e.period != n) continue;
                stop_event |= e.kind == "clock_stop";
                restart_event |= e.kind == "clock_restart";
            }
            if (stop_event) stopped = true;
            if (restart_event) stopped = false;
            if (stopped != c.det[g][n].stopped) {
                failures.push_back("det_" + std::string(g ? "b" : "a") + ".txt record " + std::to_string(n) +
                                   " disagrees with the clock events");
                break;
            }
        }
    }

    // Model, which may find the case through +tb_case
    std::vector<std::string> arguments(argv, argv + argc);
    arguments.push_back("+tb_case=" + options.case_dir);
    std::vector<const char*> argument_text;
    for (auto& a : arguments) argument_text.push_back(a.c_str());

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs((int)argument_text.size(), argument_text.data());
    context->fatalOnError(false);
    auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");

    int precision = context->timeprecision();
    if (precision > -12) {
        std::printf("time precision 1e%d s is coarser than 1 ps\n", precision);
        std::printf("RESULT tb case=%s FAIL reason=time-precision\n", case_label.c_str());
        return 1;
    }
    double ticks_per_ps = std::pow(10.0, -12 - precision);
    auto ticks = [&](double ps) { return (uint64_t)std::llround(ps * ticks_per_ps); };
    auto ps_of = [&](uint64_t t) { return t / ticks_per_ps; };

    // Stimulus
    double case_ps = 0;
    for (int g = 0; g < 2; g++) {
        double bytes = 0;
        for (const DetRecord& r : c.det[g]) bytes += r.gap + LINE_BYTES;
        case_ps = std::fmax(case_ps, bytes * 25000.0);
    }
    double drift_period_ps = std::fmax(case_ps, 200e6);

    // Register path: the sys master forced onto the host port's request, or commands over Ethernet
    bool over_ethernet = c.host == "ethernet";

    // Pin recording for the four-state replay, off unless --record is given. Only a case over
    // Ethernet reaches the design through its pins alone.
    PinRecorder recorder;
    if (!options.record.empty()) {
        std::string error = over_ethernet ? recorder.open(options.record, precision)
                                          : "a pin recording needs a case over Ethernet";
        if (!error.empty()) {
            std::printf("%s\n", error.c_str());
            std::printf("RESULT tb case=%s FAIL reason=recording\n", case_label.c_str());
            return 1;
        }
    }
    auto evaluate = [&]() {
        if (recorder.on()) recorder.before(context->time(), *top);
        top->eval();
        if (recorder.on()) recorder.after(context->time(), *top);
    };
    RegisterMaster master;
    HostPort host(125.0, options.phy_ppm, 1700.0);
    HostRegisterQueue host_registers(host);

    // The longest command, 360 registers behind a bridge that times out after 8 us at its first
    // error, is answered well within this, and a dropped command costs no more
    host.timeout_ps = 500e6;
    host.damage_tx_byte = options.damage_tx_byte;
    host.seed_opens(c.host_seed);

    // Hooks of the other testbench parts, and when each domain entered reset
    CaseContext hook_context{c, host, failures};
    std::vector<double> reset_starts[9], reset_ends[9];
    unsigned domain_reset_before = 0;
    hook_context.reset_starts = reset_starts;
    stats.domain_resets(reset_starts);

    auto register_write = [&](const RegWrite& w, RegisterMaster::Reply reply) {
        if (over_ethernet) host_registers.write(w.addr, w.data, w.origin, reply);
        else master.write(w, reply);
    };
    auto register_read = [&](uint16_t addr, const std::string& origin, RegisterMaster::Reply reply) {
        if (over_ethernet) host_registers.read(addr, origin, reply);
        else master.read(addr, origin, reply);
    };
    auto registers_idle = [&]() { return over_ethernet ? host_registers.idle() : master.idle(); };

    RegisterPort port = over_ethernet ? RegisterPort::from_host(host)
                                      : RegisterPort::from_single([&](bool write, uint16_t addr, uint32_t data,
                                                                      RegisterPort::Reply reply) {
                                            if (write) master.write({addr, data, "statistics"}, reply, true);
                                            else master.read(addr, "statistics", reply);
                                        });
    stats.connect(port);
    leds.connect(port);

    uint32_t reset_value = 0;
    double window_close_ps[2] = {-1, -1};
    bool window_open[2] = {false, false};
    const double window_tail_ps = 5e6;
    std::vector<std::string> event_log;
    long reset_events = 0, reset_events_applied = 0;
    bool link_reset_seen[2] = {false, false};
    for (const CaseEvent& e : c.events) {
        bool reset_event = e.kind.rfind("link_reset", 0) == 0 || e.kind.rfind("domain_reset", 0) == 0;
        reset_events += reset_event;
        for (int link = 0; link < 2; link++)
            link_reset_seen[link] |= reset_event && (e.link == link || e.domain == (link ? "link_b" : "link_a"));
    }

    // Actions due at a time, in the order they were scheduled
    struct Pending {
        double due_ps;
        std::function<void()> action;
    };
    std::vector<Pending> pending;

    // A reset event with accesses attached: one issued while its domain is in reset, and one taken
    // in the first cycle after the reset ends
    struct ResetWatch {
        const CaseEvent* event = nullptr;
        int domain = 0;
        enum State { WAIT_WRITE, WAIT_ASSERT, IN_RESET, WAIT_REPLY, DONE } state = WAIT_WRITE;
        long edges_in_reset = 0;
        bool during_issued = false, during_done = false;
        bool follows_seen = false;
        double issued_ps = -1;
        double released_ps = -1;
        long held_edges = 0;
        std::string what;
    };
    std::vector<ResetWatch> watches;
    auto domain_bit = [](const std::string& name) {
        for (const ResetBits& r : kResetBits)
            if (name == r.domain) return r.bit;
        return -1;
    };
    auto check_reply = [&](const std::string& what, const RegCheck& want, bool error, uint32_t rdata) {
        char expected[64] = "";
        if (want.rdata >= 0)
            std::snprintf(expected, sizeof expected, " rdata=%08llX (mask %08X)", want.rdata, want.mask);
        bool ok = (int)error == want.error &&
                  (want.rdata < 0 || (rdata & want.mask) == ((uint32_t)want.rdata & want.mask));
        std::printf("%s: %s %04X gave error=%d rdata=%08X, expected error=%d%s%s\n", what.c_str(),
                    want.write ? "write" : "read", want.addr, error, rdata, want.error, expected, ok ? "" : " (wrong)");
        if (!ok) failures.push_back(what + ": wrong reply");
    };

    // Accesses of regs.txt, the checked ones with their expected reply
    long checked_listed = 0, checked_answered = 0;
    for (const RegWrite& w : c.regs) checked_listed += w.checked;
    auto issue = [&](const RegWrite& w) {
        if (!w.checked) {
            register_write(w, nullptr);
            return;
        }
        if (over_ethernet) {
            failures.push_back(w.origin + ": a checked access needs the sys register master");
            return;
        }
        master.access(w, [&, w](bool error, uint32_t rdata) {
            RegCheck want;
            want.active = true;
            want.write = w.write;
            want.addr = w.addr;
            want.data = w.data;
            want.error = w.error;
            want.rdata = w.rdata;
            want.mask = w.mask;
            checked_answered++;
            check_reply(w.origin, want, error, rdata);
        });
    };

    auto apply_reset = [&](const CaseEvent& e, double time_ps) {
        char when[64];
        std::snprintf(when, sizeof when, "%.3f us", time_ps * 1e-6);
        std::string domain = e.link >= 0 ? std::string(e.link ? "link_b" : "link_a") : e.domain;
        int bit = domain_bit(domain);
        if (bit < 0) {
            failures.push_back("event " + e.kind + " of " + domain + " cannot be applied: no reset register bit");
            return;
        }
        bool assert_event = e.kind.find("_assert") != std::string::npos;
        unsigned bits = 1u << bit;
        for (const std::string& other : e.with) bits |= 1u << domain_bit(other);
        if (assert_event) reset_value |= bits;
        else reset_value &= ~bits;

        // a core reset resets both links with it
        for (int link = 0; link < 2; link++) {
            if (domain != (link ? "link_b" : "link_a") && domain != "core") continue;
            if (assert_event) {
                window_open[link] = true;
                window_close_ps[link] = -1;
            } else {
                window_close_ps[link] = time_ps + window_tail_ps;
            }
        }
        std::string what = e.kind + " " + domain + " at period " + std::to_string(e.period);
        long index = -1;
        if (e.during.active || e.after.active || !e.reset_follows.empty() || !e.preceded_by.empty()) {
            ResetWatch w;
            w.event = &e;
            w.domain = bit;
            w.issued_ps = time_ps;
            w.what = what;
            watches.push_back(w);
            index = (long)watches.size() - 1;
        }

        // The reply to a write of the sys bit must be back before sys enters reset
        bool sys_bit = assert_event && (bits >> 5 & 1);
        RegisterMaster::Reply reply = nullptr;
        if (index >= 0 || sys_bit)
            reply = [&, index, sys_bit, time_ps, what](bool, uint32_t) {
                if (index >= 0) watches[index].state = ResetWatch::WAIT_ASSERT;
                if (!sys_bit) return;
                std::printf("%s: reply back at %.3f us\n", what.c_str(), host.now_ps() * 1e-6);
                for (double t : reset_starts[5])
                    if (t >= time_ps) {
                        failures.push_back(what + ": sys entered reset before the reply to its write came back");
                        break;
                    }
            };
        register_write({REG_RESET, reset_value, "event " + e.kind + " at period " + std::to_string(e.period)}, reply);
        reset_value &= ~kOneShotResetBits;
        // a sys reset releases every held domain reset
        if (assert_event && (bits >> 5 & 1)) reset_value = 0;
        reset_events_applied++;
        event_log.push_back(e.kind + " " + domain + " at " + when);
    };

    // reset_n is the board's power-on reset, which clears the state that only a power cycle clears
    bool restart_link_clocks = false;
    int violations_before_power = 0, sdram_errors_before_power = 0;
    auto board_power = [&](bool on, double time_ps) {
        char when[64];
        std::snprintf(when, sizeof when, "%.3f us", time_ps * 1e-6);

        // Power returning configures the FPGA again, which sets every register that has an initial
        // value and no reset, so the model's initial values are applied once more while reset_n is
        // still low. The SDRAM and PLL models start again with them, as the parts do on the board.
        // The testbench's own counters start again too, so their counts so far are kept.
        if (on) {
            bool sdram_was_initialized = top->sdram_initialized;
            violations_before_power += top->reset_violations;
            sdram_errors_before_power += top->sdram_errors;
            Vtb_top___024root___eval_static(top->rootp);
            Vtb_top___024root___eval_settle(top->rootp);
            top->eval();
            std::printf("power on at %s: initial values applied again, SDRAM model %s before, %s now\n", when,
                        sdram_was_initialized ? "initialized" : "not initialized",
                        top->sdram_initialized ? "initialized" : "not initialized");
            if (top->sdram_initialized) failures.push_back("the initial values were not applied at power-on");
        }
        top->ext_rst_n = on;
        evaluate();
        restart_link_clocks |= on;
        event_log.push_back(std::string(on ? "power on" : "power off") + " at " + when);
    };

    auto period_hook = [&](int group, long period, double time_ps) {
        stats.line_period(group, period, time_ps);
        leds.line_period(group, period, time_ps);
        for (const CaseEvent& e : c.events) {
            if (e.period != period) continue;
            char when[64];
            std::snprintf(when, sizeof when, "%.3f us", time_ps * 1e-6);
            if (e.kind == "power_cycle" && group == 0) {
                double off = time_ps + e.offset_ns * 1e3, on = off + e.off_ns * 1e3;
                pending.push_back({off, [&, off] { board_power(false, off); }});
                pending.push_back({on, [&, on] { board_power(true, on); }});
            }
            if (e.group == group && (e.kind == "clock_stop" || e.kind == "clock_restart" || e.kind == "stuck_pair"))
                event_log.push_back(e.kind + " group " + (group ? "B" : "A") + " at " + when);
            if (e.kind == "capture_trigger" && group == 0) {
                double due = time_ps + e.offset_ns * 1e3;
                pending.push_back({due, [&] { top->trigger = 1; }});
                pending.push_back({due + 1e6, [&] { top->trigger = 0; }});
                event_log.push_back("capture trigger at " + std::string(when));
            }
            bool reset_event = e.kind.rfind("link_reset", 0) == 0 || e.kind.rfind("domain_reset", 0) == 0;
            if (e.kind == "trigger" && group == 0) {
                double rise = time_ps + e.offset_ns * 1e3, fall = rise + e.width_ns * 1e3;
                pending.push_back({rise, [&, rise] {
                    top->trigger = 1;
                    event_log.push_back("trigger_in high at " + std::to_string(rise * 1e-6) + " us");
                    // A capture started before the SDRAM is initialized overflows its FIFOs, so
                    // the case must place the trigger later
                    register_read(REG_SYS_STATUS, "SDRAM state at the trigger", [&](bool error, uint32_t rdata) {
                        if (error || !(rdata & SYS_STATUS_SDRAM_READY))
                            failures.push_back("trigger_in rose before the SDRAM was initialized");
                    });
                }});
                pending.push_back({fall, [&] { top->trigger = 0; }});
            }
            if (!reset_event || group != 0) continue;
            double due = time_ps + e.offset_ns * 1e3;
            pending.push_back({due, [&, due, event = &e] { apply_reset(*event, due); }});
        }
        if (group != 0) return;
        for (const RegWrite& w : c.regs)
            if (w.period == period) issue(w);
        hook_context.now_ps = time_ps;
        for (auto& hook : case_hooks().period) hook(hook_context, period);
    };

    DetectorDriver detector[2] = {DetectorDriver(0, c, options.drift_ppm, drift_period_ps, period_hook),
                                  DetectorDriver(1, c, options.drift_ppm, drift_period_ps, period_hook)};
    SquareClock osc(25.0, c.ppm_osc, 3000.0);
    const double reset_release_ps = 500e3;
    bool reset_released = false;
    double phy_release_ps = -1;

    RowChecker checker[2] = {
        RowChecker(0, c.expect[0], c.allowed_missing, options.smoke_rows, options.report_limit, options.words_per_row),
        RowChecker(1, c.expect[1], c.allowed_missing, options.smoke_rows, options.report_limit, options.words_per_row)};
    LinkDecoder decoder[2] = {LinkDecoder(checker[0]), LinkDecoder(checker[1])};
    for (int link = 0; link < 2; link++) {
        checker[link].last_pixel_ps = [&](uint32_t line) {
            long long n = (long long)line - c.first_line_index;
            if (n < 0 || n >= c.line_periods) return -1.0;
            double first = -1;
            for (int g = 0; g < 2; g++) {
                double start = detector[g].line_start_ps[n];
                if (start >= 0 && (first < 0 || start < first)) first = start;
            }
            return first < 0 ? -1.0 : first + LINE_BYTES * 25000.0;
        };
        checker[link].deadline_us = options.deadline_us;
        checker[link].allow_invalid(c.invalid[link]);
        checker[link].allow_alternatives(c.alternative[link]);
        checker[link].allow_losses(c.loss[link], c.loss_rows);
        checker[link].observer = [&, link](const std::vector<uint32_t>& words, uint64_t time_ps) {
            stats.packet(link, words, time_ps);
        };
    }

    // Identification, then the case's writes
    bool identified = false;
    register_read(REG_ID, "identification", [&](bool error, uint32_t rdata) {
        if (error || rdata != ID_VALUE) {
            char text[96];
            std::snprintf(text, sizeof text, "ID reads %08X (error=%d), not %08X", rdata, error, ID_VALUE);
            failures.push_back(text);
        }
    });
    register_read(REG_VERSION, "identification", [&](bool error, uint32_t rdata) {
        identified = !error;
        if (error) failures.push_back("VERSION cannot be read");
        else if ((int)(rdata & 0xFF) != c.knots)
            failures.push_back("the image has K = " + std::to_string(rdata & 0xFF) + ", the case needs K = " +
                               std::to_string(c.knots));
    });
    for (const RegWrite& w : c.regs)
        if (w.period == -1) issue(w);

    // Statistics read back at the end
    long line_errors[16], rows_sent[2] = {-1, -1}, rows_not_sent[2] = {-1, -1}, header_errors[2] = {-1, -1};
    long group_counts[6] = {-1, -1, -1, -1, -1, -1};  // DOWN, RELOCKS, LEFT_OUT of groups A and B
    long worst_row = -1, rows_invalid = -1, rows_skipped = -1, span_rows = -1;
    bool statistics_read = true;
    auto read_statistics = [&]() {
        for (int b = 0; b < 16; b++) {
            line_errors[b] = -1;
            register_read(REG_LINE_ERRORS + b, "line errors", [&, b](bool error, uint32_t rdata) {
                if (error) statistics_read = false;
                else line_errors[b] = rdata;
            });
        }
        for (int k = 0; k < 2; k++) {
            register_read(REG_HEADER_ERRORS + k, "header errors", [&, k](bool error, uint32_t rdata) {
                if (!error) header_errors[k] = rdata;
            });
            register_read(REG_ROWS_SENT + k, "rows sent", [&, k](bool error, uint32_t rdata) {
                if (!error) rows_sent[k] = rdata;
            });
            register_read(REG_ROWS_NOT_SENT + k, "rows not sent", [&, k](bool error, uint32_t rdata) {
                if (!error) rows_not_sent[k] = rdata;
            });
        }
        for (int n = 0; n < 6; n++)
            register_read(REG_GROUP_COUNTS + n, "group counts", [&, n](bool error, uint32_t rdata) {
                if (!error) group_counts[n] = rdata;
            });
        register_read(REG_WORST_ROW, "worst row", [&](bool error, uint32_t rdata) {
            if (!error) worst_row = rdata;
        });
        register_read(REG_ROWS_INVALID, "rows invalid", [&](bool error, uint32_t rdata) {
            if (!error) rows_invalid = rdata;
        });
        register_read(REG_ROWS_SKIPPED, "rows skipped", [&](bool error, uint32_t rdata) {
            if (!error) rows_skipped = rdata;
        });
        register_read(REG_SPAN_ROWS, "span rows", [&](bool error, uint32_t rdata) {
            if (!error) span_rows = rdata;
        });
        stats.read_back();
    };

    // End of the case: the statistics, then whatever the other hooks read
    auto end_of_case = [&](double now_ps) {
        read_statistics();
        hook_context.now_ps = now_ps;
        for (auto& hook : case_hooks().end) hook(hook_context);
        for (const RegWrite& w : c.regs)
            if (w.period == kAtEnd) issue(w);
    };

    enum Phase { WAIT_RESET, LOAD, SETTLE, TRAFFIC, DRAIN, READBACK, DONE } phase = WAIT_RESET;
    const char* phase_names[] = {"reset", "register load", "settle", "traffic", "drain", "read-back", "done"};
    double phase_ps = 0;
    long host_cycle = 0, host_cycles_out_of_reset = 0;
    int last_host_clk = 0;
    bool last_ack = false, last_error = false, last_host_rst = true;
    uint32_t last_rdata = 0;
    // Over Ethernet nothing can load before the PHY leaves its reset
    const double phy_wait_ps = options.phy_reset_us * 1e6;
    double limit_ps = 5e9 + phy_wait_ps + case_ps * 1.2 + options.drain_us * 1e6;
    std::string end_reason;

    top->osc_clk = 0;
    top->ext_rst_n = 0;
    top->trigger = 0;
    top->det_clk = 0;
    top->det_frame = 0;
    top->det_data = 0;
    top->eth_rxc = 0;
    top->eth_rx_ctl = 0;
    top->eth_rxd = 0;
    top->host_force = !over_ethernet;
    top->host_req = 0;
    top->host_write = 0;
    top->host_addr = 0;
    top->host_wdata = 0;
    evaluate();
    leds.observe(0, *top);

    // Over Ethernet the accesses tied to a reset go out as commands once the reset is seen to start
    // or end, so they cannot be cycle exact
    auto present_access = [&](const RegCheck& access, const std::string& origin, RegisterMaster::Reply reply) {
        if (!over_ethernet) {
            master.start_now({access.write, access.addr, access.data, origin, reply}, host_cycle);
        } else if (access.write) {
            register_write({access.addr, access.data, origin}, reply);
        } else {
            register_read(access.addr, origin, reply);
        }
    };

    unsigned last_view = 0, last_release = 0;
    auto watch_edge = [&](double now_ps) {
        bool hold = false;
        for (size_t index = 0; index < watches.size(); index++) {
            ResetWatch& w = watches[index];
            const CaseEvent& e = *w.event;
            bool view = (last_view >> w.domain) & 1;
            if (!e.reset_follows.empty() && w.released_ps >= 0 && ((last_view >> domain_bit(e.reset_follows)) & 1))
                w.follows_seen = true;
            // The master waits for the reset to end, but not for ever, so that the case still reads
            // its statistics when the reset never comes or never ends
            if ((w.state == ResetWatch::WAIT_ASSERT || w.state == ResetWatch::IN_RESET) && e.after.active &&
                ++w.held_edges > 25000) {
                failures.push_back(w.what + ": the reset did not start and end within 200 us of its write");
                w.state = ResetWatch::DONE;
                continue;
            }
            if (w.state == ResetWatch::WAIT_ASSERT && e.after.active) hold = true;
            // A release sent over Ethernet has acted by the time its reply is back
            bool release_event = e.kind.find("_release") != std::string::npos;
            if (w.state == ResetWatch::WAIT_ASSERT && (view || (over_ethernet && release_event))) {
                w.state = ResetWatch::IN_RESET;
                w.edges_in_reset = 0;
            }
            if (w.state != ResetWatch::IN_RESET) continue;
            w.edges_in_reset++;
            if (e.after.active) hold = true;
            bool path_busy = over_ethernet ? !host_registers.idle() : master.busy();
            if (e.during.active && !w.during_issued && w.edges_in_reset >= 16 && view && !path_busy) {
                w.during_issued = true;
                if (e.during.write && e.during.addr == REG_RESET) reset_value = e.during.data & ~kOneShotResetBits;
                present_access(e.during, w.what + ", access during the reset", [&, index](bool error, uint32_t rdata) {
                    watches[index].during_done = true;
                    check_reply(watches[index].what + ", access during the reset", watches[index].event->during,
                                error, rdata);
                });
                continue;
            }

            // core and sys are seen one edge ahead from their synchronizers, so that the bridge
            // takes the access at the first edge with the domain out of reset; every other
            // domain at the first sys edge after its reset was seen to end
            bool exact = !over_ethernet && (w.domain == 0 || w.domain == 5);
            bool releasing = exact ? ((last_release >> (w.domain == 5 ? 1 : 0)) & 1) : !view;
            if (!releasing) continue;
            w.released_ps = now_ps;
            if (e.during.active && !w.during_done)
                failures.push_back(w.what + ": the reset ended before the access during it was answered");
            if (!e.after.active) {
                w.state = ResetWatch::DONE;
                continue;
            }
            if (!over_ethernet && master.busy()) {
                failures.push_back(w.what + ": the register master was busy when the reset ended");
                w.state = ResetWatch::DONE;
                continue;
            }
            if (e.after.write && e.after.addr == REG_RESET) reset_value = e.after.data & ~kOneShotResetBits;
            std::printf("%.3f us: %s ends, access to %04X %s\n", now_ps * 1e-6, w.what.c_str(), e.after.addr,
                        over_ethernet ? "sent over Ethernet"
                        : exact       ? "presented for the first sys cycle with the domain out of reset"
                                      : "presented at the first sys edge after the reset was seen to end");
            w.state = ResetWatch::WAIT_REPLY;
            present_access(e.after, w.what + ", first access after the reset", [&, index](bool error, uint32_t rdata) {
                watches[index].state = ResetWatch::DONE;
                check_reply(watches[index].what + ", first access after the reset", watches[index].event->after, error,
                            rdata);
            });
        }
        master.hold = hold;
    };

    uint64_t now = 0;
    long iterations = 0;
    bool timed_out = false, wall_out = false;
    for (;;) {
        double now_ps = ps_of(now);

        // Timed actions
        for (size_t i = 0; i < pending.size();) {
            if (pending[i].due_ps > now_ps) {
                i++;
                continue;
            }
            auto action = pending[i].action;
            pending.erase(pending.begin() + i);
            action();
        }

        // Observe outputs
        host.tx_sample(now_ps, top->eth_txc, top->eth_tx_ctl, top->eth_txd);
        host.phy_reset(!top->phy_reset_n, now_ps);
        if (top->phy_reset_n && phy_release_ps < 0) phy_release_ps = now_ps;
        host_registers.poll();
        if (phase >= LOAD && top->domain_reset != domain_reset_before) {
            for (int bit = 0; bit < 9; bit++)
                if ((top->domain_reset >> bit & 1) && !(domain_reset_before >> bit & 1)) reset_starts[bit].push_back(now_ps);
                else if (!(top->domain_reset >> bit & 1) && (domain_reset_before >> bit & 1)) reset_ends[bit].push_back(now_ps);
        }
        domain_reset_before = top->domain_reset;
        for (int link = 0; link < 2; link++) {
            if (window_open[link] && window_close_ps[link] >= 0 && now_ps > window_close_ps[link])
                window_open[link] = false;
            checker[link].set_reset_window(window_open[link]);
            if (restart_link_clocks) decoder[link].restart_clock();
            decoder[link].observe_clock(now_ps, (top->link_clk >> link) & 1);
        }
        restart_link_clocks = false;

        // The levels kept from the previous evaluation are those just before this edge
        bool inputs_changed = false;
        if (top->host_clk && !last_host_clk) {
            host_cycle++;
            if (!top->host_rst) host_cycles_out_of_reset++;
            else host_cycles_out_of_reset = 0;
            if (phase >= LOAD) {
                if (!over_ethernet) master.edge(last_host_rst, last_ack, last_error, last_rdata, host_cycle);
                watch_edge(now_ps);
                top->host_req = master.req;
                top->host_write = master.write_enable;
                top->host_addr = master.addr;
                top->host_wdata = master.wdata;
                inputs_changed = true;
            }
        }
        last_host_clk = top->host_clk;
        last_host_rst = top->host_rst;
        last_view = top->domain_reset_at_sys;
        last_release = top->release_at_next_sys_edge;
        last_ack = top->host_ack;
        last_error = top->host_error;
        last_rdata = top->host_rdata;

        // Phases
        switch (phase) {
            case WAIT_RESET:
                if (host_cycles_out_of_reset >= 256) {
                    phase = LOAD;
                    phase_ps = now_ps;
                    std::printf("%.3f us: host port out of reset, loading %zu registers%s\n", now_ps * 1e-6,
                                c.regs.size(), over_ethernet ? " over Ethernet" : "");
                    hook_context.now_ps = now_ps;
                    for (auto& hook : case_hooks().start) hook(hook_context);
                }
                break;
            case LOAD:
                if (registers_idle()) {
                    phase = identified ? SETTLE : READBACK;
                    phase_ps = now_ps;
                    std::printf("%.3f us: registers loaded (%ld accesses, %ld write errors, %ld time-outs)\n",
                                now_ps * 1e-6, over_ethernet ? host_registers.completed : master.completed,
                                over_ethernet ? host_registers.errors : master.errors,
                                over_ethernet ? host_registers.timeouts : master.timeouts);
                }
                break;
            case SETTLE:
                if (now_ps - phase_ps >= 2e6) {
                    phase = TRAFFIC;
                    for (auto& d : detector) d.start_traffic(now_ps);
                }
                break;
            case TRAFFIC:
                if (detector[0].finished() && detector[1].finished()) {
                    phase = DRAIN;
                    phase_ps = now_ps;
                }
                break;
            case DRAIN: {
                bool received = checker[0].all_received() && checker[1].all_received();
                if (options.smoke_rows > 0)
                    received = checker[0].required_received() == checker[0].required_total() &&
                               checker[1].required_received() == checker[1].required_total();
                double tail = received ? 3.0 * c.trigger_period_ns * 1e3 : options.drain_us * 1e6;
                if (now_ps - phase_ps >= tail && registers_idle()) {
                    phase = READBACK;
                    end_reason = received ? "all expected rows received" : "drain time over";
                    end_of_case(now_ps);
                }
                break;
            }
            case READBACK:
                if (registers_idle() && host.idle()) phase = DONE;
                break;
            case DONE:
                break;
        }
        if (phase == DONE) break;

        // Smoke runs end as soon as their rows are in
        if (options.smoke_rows > 0 && phase == TRAFFIC && checker[0].required_received() == checker[0].required_total() &&
            checker[1].required_received() == checker[1].required_total()) {
            end_reason = "smoke rows received";
            phase = READBACK;
            end_of_case(now_ps);
        }

        if (!reset_released && now_ps >= reset_release_ps) {
            reset_released = true;
            top->ext_rst_n = 1;
            inputs_changed = true;
        }
        // Inputs changed in answer to an edge are settled now, so that no flop takes them at that same edge
        if (inputs_changed) evaluate();

        // Next time
        double next_ps = std::fmin(osc.next, host.next_ps());
        for (auto& d : detector) next_ps = std::fmin(next_ps, d.next_ps());
        if (!reset_released) next_ps = std::fmin(next_ps, reset_release_ps);
        uint64_t next = ticks(next_ps);
        if (top->eventsPending()) next = std::min<uint64_t>(next, top->nextTimeSlot());
        if (next <= now) next = now + 1;

        for (int link = 0; link < 2; link++) {
            if (decoder[link].sample_time() != UINT64_MAX && ticks(decoder[link].sample_time()) < next)
                decoder[link].sample(now_ps, (top->link_frame >> link) & 1, (top->link_data >> (6 * link)) & 0x3F);
        }

        if (ps_of(next) > limit_ps) {
            timed_out = true;
            end_reason = std::string("simulation time limit in phase ") + phase_names[phase];
            break;
        }
        if ((++iterations & 0xFFFF) == 0 && options.wall_limit_s > 0) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (wall > options.wall_limit_s) {
                wall_out = true;
                end_reason = std::string("wall-clock limit in phase ") + phase_names[phase];
                break;
            }
        }
        if (phase == LOAD && now_ps - phase_ps > 5e9 + phy_wait_ps) {
            timed_out = true;
            end_reason = "register load did not finish";
            break;
        }

        // Advance and drive
        now = next;
        if (ticks(osc.next) <= now) {
            osc.fire();
            top->osc_clk = osc.level;
        }
        if (ticks(host.next_ps()) <= now) {
            host.rx_edge(ps_of(now));
            top->eth_rxc = host.rxc;
            top->eth_rx_ctl = host.rx_ctl;
            top->eth_rxd = host.rxd;
        }
        for (int g = 0; g < 2; g++) {
            if (ticks(detector[g].next_ps()) > now) continue;
            detector[g].fire();
            top->det_clk = (top->det_clk & ~(1u << g)) | (detector[g].clock << g);
            top->det_frame = (top->det_frame & ~(1u << g)) | (detector[g].frame << g);
            top->det_data = (top->det_data & ~(0xFFu << (8 * g))) | (detector[g].data << (8 * g));
        }
        context->time(now);
        evaluate();
        stats.observe(ps_of(now), *top);
        leds.observe(ps_of(now), *top);
        if (context->gotFinish()) {
            end_reason = "the design called $finish";
            failures.push_back(end_reason);
            break;
        }
    }
    top->final();
    if (recorder.on()) {
        std::printf("pin recording: %ld input and %ld output lines in %s.inputs and .outputs\n",
                    recorder.input_lines, recorder.output_lines, options.record.c_str());
        recorder.close();
    }

    // Report
    double end_ps = ps_of(now);
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("\ncase %s: %s at %.3f us simulated, %.1f s wall, %ld time steps\n", c.name.c_str(),
                end_reason.c_str(), end_ps * 1e-6, wall, iterations);
    std::printf("host port: %ld sys cycles seen, reset %s at the end\n", host_cycle, top->host_rst ? "high" : "low");
    std::printf("clocks: osc %+.1f ppm, det A %+.1f..%+.1f ppm, det B %+.1f..%+.1f ppm, phy %+.1f ppm\n", c.ppm_osc,
                detector[0].min_ppm, detector[0].max_ppm, detector[1].min_ppm, detector[1].max_ppm, options.phy_ppm);
    for (const auto& e : event_log) std::printf("event: %s\n", e.c_str());
    if (reset_events_applied != reset_events && !timed_out && !wall_out)
        failures.push_back(std::to_string(reset_events - reset_events_applied) + " reset events never came due");

    // line starts against the common trigger
    double worst_skew = 0, worst_trigger = 0;
    long skew_lines = 0;
    for (long n = 0; n < c.line_periods; n++) {
        double a = detector[0].line_start_ps[n], b = detector[1].line_start_ps[n];
        double grid = n * c.trigger_period_ns * 1e3;
        if (a >= 0 && b >= 0) {
            worst_skew = std::fmax(worst_skew, std::fabs(a - b));
            skew_lines++;
        }
        for (int g = 0; g < 2; g++) {
            double s = detector[g].line_start_ps[n], first = detector[g].line_start_ps[0];
            if (s >= 0 && first >= 0) worst_trigger = std::fmax(worst_trigger, std::fabs(s - first - grid));
        }
    }
    std::printf("line starts: group skew up to %.1f ns over %ld lines, each group within %.1f ns of the trigger grid\n",
                worst_skew * 1e-3, skew_lines, worst_trigger * 1e-3);

    long register_errors = master.errors + master.timeouts;
    if (over_ethernet) {
        std::printf("registers over Ethernet: %zu writes in regs.txt, %ld accesses done in %ld commands, "
                    "%ld write errors, %ld without a reply, %ld sent again after a failed access\n",
                    c.regs.size(), host_registers.completed, host_registers.commands, host_registers.errors,
                    host_registers.timeouts, host_registers.resent);
        register_errors = host_registers.errors + host_registers.timeouts;
        if (host_registers.errors) failures.push_back("register writes ended with an error status");
        if (host_registers.timeouts) failures.push_back("register commands got no reply");
        if (!host_registers.idle()) failures.push_back("register accesses still pending");
    } else {
        std::printf("registers: %zu writes in regs.txt, %ld accesses done, %ld write errors, %ld time-outs, "
                    "%ld stray acknowledgements, %ld cut off by a sys reset\n",
                    c.regs.size(), master.completed, master.errors, master.timeouts, master.spurious_acks,
                    master.interrupted);
        if (master.interrupted) failures.push_back("register accesses cut off by a sys reset");
        if (master.errors) failures.push_back("register writes ended with error=1");
        if (master.timeouts) failures.push_back("register accesses got no acknowledgement");
        if (master.spurious_acks) failures.push_back("acknowledgements without a request");
        if (!master.idle()) failures.push_back("register accesses still pending");
    }
    std::printf("Ethernet host: %s\n", host.describe().c_str());
    if (host.bad_frames) failures.push_back("faulty frames on the RGMII transmit pins");
    if (host.stray_replies) failures.push_back("replies that no command waited for");
    if (!host.idle()) failures.push_back("host commands still pending");
    std::printf("registers: %ld of %ld checked accesses answered\n", checked_answered, checked_listed);
    if (checked_answered != checked_listed) failures.push_back("checked register accesses not all answered");
    if (phase < TRAFFIC && !timed_out && !wall_out)
        failures.push_back(std::string("never reached detector traffic (stopped in ") + phase_names[phase] + ")");

    LinkCounts total;
    for (int link = 0; link < 2; link++) {
        checker[link].finish();
        const LinkCounts& k = checker[link].counts;
        std::printf("link %c: %ld packets, %ld rows checked (%ld exact, %ld as their INVALID packet), "
                    "%ld as an alternative packet, %ld by the fetch boundary rule, %ld mismatching words in %ld rows, "
                    "%ld missing, %ld missing as allowed, %ld extra, %ld out of order, %ld framing errors "
                    "(and %ld during resets), %ld header and %ld payload CRC errors, %ld bits\n",
                    'A' + link, k.packets, k.rows_checked, k.rows_exact, k.rows_invalid_instead, k.rows_alternative,
                    k.rows_loss, k.mismatched_words,
                    k.mismatched_rows,
                    k.missing, k.missing_allowed, k.extra, k.out_of_order, k.framing_errors, k.cut_by_reset,
                    k.header_crc_bad, k.payload_crc_bad, decoder[link].bits);
        total.packets += k.packets;
        total.rows_checked += k.rows_checked;
        total.rows_invalid_instead += k.rows_invalid_instead;
        total.mismatched_words += k.mismatched_words;
        total.mismatched_rows += k.mismatched_rows;
        total.missing += k.missing;
        total.missing_allowed += k.missing_allowed;
        total.extra += k.extra;
        total.out_of_order += k.out_of_order;
        total.framing_errors += k.framing_errors;
        total.header_crc_bad += k.header_crc_bad;
        total.payload_crc_bad += k.payload_crc_bad;
    }

    // Both halves of a loss row saw the loss in one cycle
    for (const LossRow& l : c.loss_rows) {
        uint64_t key = (uint64_t)l.sid << 32 | l.row;
        std::string where = "loss row sid " + std::to_string(l.sid) + " row " + std::to_string(l.row);
        auto a = checker[0].loss_verdicts.find(key), b = checker[1].loss_verdicts.find(key);
        if (a == checker[0].loss_verdicts.end() || b == checker[1].loss_verdicts.end()) {
            failures.push_back(where + ": not received on both links, so its halves cannot be compared");
            continue;
        }
        if (!l.has_extra) {
            failures.push_back(where + ": the case gives no extra_cycles, so its halves cannot be compared");
            continue;
        }
        std::string why = compare_loss_halves(a->second, b->second, l.extra[0], l.extra[1]);
        LossCycles ca = loss_cycles(a->second, l.extra[0]), cb = loss_cycles(b->second, l.extra[1]);
        std::printf("%s: loss cycles from the first fetch, A %s to %s, B %s to %s%s\n", where.c_str(),
                    ca.bounded_below ? std::to_string(ca.low).c_str() : "-",
                    ca.bounded_above ? std::to_string(ca.high).c_str() : "-",
                    cb.bounded_below ? std::to_string(cb.low).c_str() : "-",
                    cb.bounded_above ? std::to_string(cb.high).c_str() : "-", why.empty() ? ", they meet" : "");
        if (!why.empty()) failures.push_back(where + ": " + why);
    }

    for (const OriginWalk& w : c.origin_walks) {
        for (int link = 0; link < 2; link++) {
            auto found = checker[link].origins.find(w.sid);
            std::string why = found == checker[link].origins.end()
                                  ? "no row received"
                                  : check_origin_walk(found->second, w.direction, w.steps);
            if (!why.empty())
                failures.push_back(std::string("link ") + (link ? "B" : "A") + " stripe " + std::to_string(w.sid) +
                                   ": " + why);
            else if (link == 0)
                std::printf("stripe %u: column origin %d to %d, walking %s as the case states\n", w.sid,
                            found->second.front(), found->second.back(), w.direction > 0 ? "up" : "down");
        }
    }

    for (int link = 0; link < 2; link++) {
        std::printf("link %c clock: %.5f MHz over %ld edges, longest half period %.3f ns\n", 'A' + link,
                    decoder[link].clock_mhz(), decoder[link].edges,
                    std::max(decoder[link].longest_gap, decoder[link].longest_gap_before) * 1e-3);
        if (decoder[link].edges < 2) failures.push_back(std::string("link ") + (link ? "B" : "A") + " clock never ran");
        else if (std::max(decoder[link].longest_gap, decoder[link].longest_gap_before) > 4000) failures.push_back(std::string("link ") + (link ? "B" : "A") + " clock stopped");
        else {
            // The forwarded link clock is 240 MHz from the oscillator through its PLL, so
            // it follows the oscillator's offset. Allow 100 ppm for the measurement.
            double expected = 240.0 * (1.0 + c.ppm_osc * 1e-6);
            if (std::fabs(decoder[link].clock_mhz() - expected) > expected * 1e-4)
                failures.push_back(std::string("link ") + (link ? "B" : "A") + " clock at " +
                                   std::to_string(decoder[link].clock_mhz()) + " MHz, expected " +
                                   std::to_string(expected));
        }
    }
    char deadline[32];
    std::snprintf(deadline, sizeof deadline, "%g us", options.deadline_us);
    for (int link = 0; link < 2; link++)
        std::printf("link %c latency: worst %.2f us from the last pixel of LAST to the end of the packet, %ld rows "
                    "over %s, %ld rows without source lines\n", 'A' + link, checker[link].counts.worst_latency_us,
                    checker[link].counts.late, deadline, checker[link].counts.without_lines);
    if (checker[0].counts.late + checker[1].counts.late)
        failures.push_back(std::string("rows left more than ") + deadline + " after LAST");
    if (total.mismatched_words) failures.push_back("mismatching words");
    if (total.missing) failures.push_back("rows missing");
    if (total.extra) failures.push_back("extra rows");
    if (total.out_of_order) failures.push_back("rows out of order");
    if (total.framing_errors) failures.push_back("link framing errors");
    if (total.header_crc_bad || total.payload_crc_bad) failures.push_back("packets with a wrong header or payload CRC");
    // a time-out is the cause of whatever else is missing, so it comes first
    if (wall_out) failures.insert(failures.begin(), "wall-clock time-out");
    if (timed_out) failures.insert(failures.begin(), "time-out: " + end_reason);

    // Statistics against the case and the decoded links
    bool read_back = phase == DONE;
    if (read_back && statistics_read) {
        std::string got, want;
        bool equal = true;
        for (int b = 0; b < 16; b++) {
            got += (b ? " " : "") + std::to_string(line_errors[b]);
            want += (b ? " " : "") + std::to_string(c.line_errors[b]);
            equal &= line_errors[b] == c.line_errors[b];
        }
        std::printf("line errors: %s (case: %s)\n", got.c_str(), want.c_str());
        if (!equal && options.smoke_rows == 0) failures.push_back("line error counts differ from the case");
    } else {
        std::printf("line errors: not read\n");
        failures.push_back("line error counts could not be read");
    }
    std::printf("header errors: group A %ld, group B %ld (case: %ld, %ld)\n", header_errors[0], header_errors[1],
                c.header_errors[0], c.header_errors[1]);
    if (header_errors[0] < 0 || header_errors[1] < 0) failures.push_back("header error counts could not be read");
    else if (options.smoke_rows == 0 && (header_errors[0] != c.header_errors[0] || header_errors[1] != c.header_errors[1]))
        failures.push_back("header error counts differ from the case");
    std::printf("groups: down A %ld B %ld, relocks A %ld B %ld, rows left out A %ld B %ld\n", group_counts[0],
                group_counts[1], group_counts[2], group_counts[3], group_counts[4], group_counts[5]);
    for (int k = 0; k < 2; k++) {
        // a packet cut on the wire by a reset of its link counts as not sent
        long decoded = checker[k].counts.packets, cut = checker[k].counts.cut_by_reset;
        std::printf("link %c statistics: rows sent %ld, rows not sent %ld, packets decoded %ld, cut by a reset %ld\n",
                    'A' + k, rows_sent[k], rows_not_sent[k], decoded, cut);
        if (rows_sent[k] >= 0 && options.smoke_rows == 0 && c.rows_sent[k].low < 0 && rows_sent[k] != decoded)
            failures.push_back(std::string("ROWS_SENT of link ") + (k ? "B" : "A") +
                               " differs from the packets decoded");
    }

    // Counters the case gives
    auto check_counter = [&](const std::string& name, long value, const CounterRange& want) {
        if (want.low < 0 || options.smoke_rows > 0) return;
        bool ok = value >= want.low && value <= want.high;
        std::printf("counter %s: %ld (case: %ld to %ld)%s\n", name.c_str(), value, want.low, want.high,
                    ok ? "" : " (wrong)");
        if (!ok) failures.push_back("counter " + name + " differs from the case");
    };
    for (int k = 0; k < 2; k++) {
        std::string g = k ? "B" : "A";
        check_counter("DOWN " + g, group_counts[k], c.down[k]);
        check_counter("RELOCKS " + g, group_counts[2 + k], c.relocks[k]);
        check_counter("LEFT_OUT " + g, group_counts[4 + k], c.left_out[k]);
        check_counter("ROWS_SENT " + g, rows_sent[k], c.rows_sent[k]);
        check_counter("ROWS_NOT_SENT " + g, rows_not_sent[k], c.rows_not_sent[k]);
    }
    check_counter("ROWS_INVALID", rows_invalid, c.rows_invalid);
    check_counter("ROWS_SKIPPED", rows_skipped, c.rows_skipped);
    check_counter("SPAN_ROWS", span_rows, c.span_rows);
    check_counter("WORST_ROW", worst_row, c.worst_row);

    // Every row lost to a link reset is counted, a packet cut on the wire included
    for (int k = 0; k < 2; k++) {
        if (!link_reset_seen[k] || options.smoke_rows > 0) continue;
        long gap = checker[k].counts.missing_allowed, cut = checker[k].counts.cut_by_reset;
        bool ok = rows_not_sent[k] == gap;
        std::printf("link %c gap: %ld rows missing, ROWS_NOT_SENT %ld, %ld cut on the wire%s\n", 'A' + k, gap,
                    rows_not_sent[k], cut, ok ? "" : " (wrong)");
        if (!ok) failures.push_back(std::string("ROWS_NOT_SENT of link ") + (k ? "B" : "A") +
                                    " differs from the rows missing");
        bool rows_lost = false;
        for (const AllowedMissing& m : c.allowed_missing) rows_lost |= m.link == k;
        if (gap == 0 && rows_lost)
            failures.push_back(std::string("no row of link ") + (k ? "B" : "A") + " was lost to its reset");
    }

    const std::vector<double> line_starts[2] = {detector[0].line_start_ps, detector[1].line_start_ps};
    LinkCounts link_counts[2] = {checker[0].counts, checker[1].counts};
    stats.report(line_starts, link_counts, read_back && options.smoke_rows == 0, failures);
    if (read_back && !stats.idle()) failures.push_back("statistics reads still pending");
    leds.report(read_back && options.smoke_rows == 0, failures);
    if (read_back && !leds.idle()) failures.push_back("STATUS reads of the LED steps still pending");

    // Resets: the accesses tied to them and the ports held while in reset
    for (const ResetWatch& w : watches) {
        if (w.state != ResetWatch::DONE) failures.push_back(w.what + ": the reset was not seen to start and end");
        if (!w.event->reset_follows.empty() && !w.follows_seen)
            failures.push_back(w.what + ": " + w.event->reset_follows + " did not enter its reset afterwards");
    }

    // Two domains reset by one write, the second only once the first has left its reset
    auto first_after = [](const std::vector<double>& times, double from) {
        for (double t : times)
            if (t >= from) return t;
        return -1.0;
    };
    for (const ResetWatch& w : watches) {
        const std::string& first = w.event->preceded_by;
        if (first.empty()) continue;
        int first_bit = domain_bit(first);
        double first_start = first_after(reset_starts[first_bit], w.issued_ps);
        double first_end = first_start < 0 ? -1 : first_after(reset_ends[first_bit], first_start);
        double start = first_after(reset_starts[w.domain], w.issued_ps);
        double end = start < 0 ? -1 : first_after(reset_ends[w.domain], start);
        std::printf("%s: %s in reset from %.3f to %.3f us, %s from %.3f to %.3f us\n", w.what.c_str(), first.c_str(),
                    first_start * 1e-6, first_end * 1e-6, kResetBits[w.domain].domain, start * 1e-6, end * 1e-6);
        if (first_end < 0)
            failures.push_back(w.what + ": " + first + " was not reset and released after the write");
        else if (start < 0)
            failures.push_back(w.what + ": the domain did not enter its reset after the write");
        else if (start < first_end)
            failures.push_back(w.what + ": the domain entered its reset before the " + first + " reset ended");
    }
    // The delay lines hold the taps the host last wrote, resets of their groups included
    if (top->probes_present && options.smoke_rows == 0) {
        int wrong_taps = 0;
        for (int g = 0; g < 2; g++)
            for (int n = 0; n < 9; n++) {
                uint32_t want = 0;
                uint16_t address = n < 8 ? REG_DELAY + 8 * g + n : REG_DELAY_F + g;
                for (const RegWrite& w : c.regs)
                    if (w.addr == address) want = w.data & 0x7F;
                int bit = 7 * (9 * g + n);
                uint32_t got = (top->delay_taps[bit / 32] >> (bit % 32)) & 0x7F;
                if (bit % 32 > 25) got = (got | top->delay_taps[bit / 32 + 1] << (32 - bit % 32)) & 0x7F;
                if (got != want) {
                    std::printf("group %c lane %d: DELAYF at %u taps, register %u\n", 'A' + g, n, got, want);
                    wrong_taps++;
                }
            }
        std::printf("delay taps: %d lanes differ from their registers\n", wrong_taps);
        if (wrong_taps) failures.push_back("DELAYF taps differ from the DELAY registers");
    }
    if (reset_events && !top->probes_present) failures.push_back("reset events need the RTL probes of tb_top");
    int reset_violations = violations_before_power + top->reset_violations;
    std::printf("reset probes: %d transfers taken while in reset\n", reset_violations);
    if (reset_violations) failures.push_back("a port took a transfer while in reset");
    long broken_gaps = checker[0].counts.broken_gaps + checker[1].counts.broken_gaps;
    if (broken_gaps) failures.push_back("rows lost to a reset do not form one gap");

    // The model's scopes live in its own context, not in the thread's default one
    svScope sdram_scope = (svScope)context->scopeFind("tb_top.tb_top");
    if (sdram_scope) svSetScope(sdram_scope);
    capture_sdram_check(sdram_scope != nullptr, [](uint32_t address) { return (uint16_t)tb_sdram_word(address); },
                        {top->sdram_write_bursts, (double)top->sdram_first_write_ps, (double)top->sdram_last_write_ps});

    int sdram_errors = sdram_errors_before_power + top->sdram_errors;
    std::printf("SDRAM model: %d commands, %d faults, initialization sequence %s\n", top->sdram_commands,
                sdram_errors, top->sdram_initialized ? "complete" : "not complete");
    if (sdram_errors) failures.push_back("SDRAM model faults");
    // After a sys reset the controller waits 200 us again, which outlasts the shorter cases
    if (!top->sdram_initialized && reset_starts[5].empty())
        failures.push_back("the SDRAM model never saw the whole initialization sequence");
    // The PHY reset counts from the end of the power-on startup, which takes about 41 us after the
    // board reset, so a release is expected within 200 us after its length
    if (options.phy_reset_us > 0) {
        double due_ps = reset_release_ps + options.phy_reset_us * 1e6, late_ps = due_ps + 200e6;
        if (phy_release_ps >= 0)
            std::printf("PHY reset: released %.3f us after the board reset (length %g us)\n",
                        (phy_release_ps - reset_release_ps) * 1e-6, options.phy_reset_us);
        else
            std::printf("PHY reset: still asserted at %.3f us, %.3f us after the board reset (length %g us)\n",
                        end_ps * 1e-6, (end_ps - reset_release_ps) * 1e-6, options.phy_reset_us);
        if (phy_release_ps >= 0 && phy_release_ps < due_ps) failures.push_back("PHY reset released early");
        else if (phy_release_ps > late_ps || (phy_release_ps < 0 && end_ps > late_ps))
            failures.push_back("PHY reset released late");
        else if (!top->phy_reset_n && phy_release_ps >= 0) failures.push_back("PHY reset asserted again");
    } else if (!top->phy_reset_n) {
        failures.push_back("PHY reset never released");
    }

    std::string cycles = "not-measured";
    if (worst_row > 0) {
        cycles = std::to_string(worst_row);
        if (options.row_cycle_limit > 0) {
            std::printf("row engine: worst row %ld core cycles (limit %d)\n", worst_row, options.row_cycle_limit);
            if (worst_row > options.row_cycle_limit) failures.push_back("worst row over the cycle limit");
        } else {
            std::printf("row engine: worst row %ld core cycles\n", worst_row);
        }
    } else {
        std::printf("row engine: worst row not measured (WORST_ROW %s)\n",
                    worst_row < 0 ? "could not be read" : "reads 0, no row found the next one waiting");
    }

    hook_context.now_ps = end_ps;
    for (auto& hook : case_hooks().verdict) hook(hook_context);
    for (const auto& f : failures) std::printf("failure: %s\n", f.c_str());
    bool pass = failures.empty();
    std::string reason = options.smoke_rows > 0 ? " mode=smoke" : "";
    if (!pass) {
        reason += " failures=" + std::to_string(failures.size()) + " reason=";
        for (char ch : failures.front()) reason += ch == ' ' ? '-' : ch;
    }
    std::printf("RESULT tb case=%s %s rows_checked=%ld mismatched_words=%ld mismatched_rows=%ld missing=%ld "
                "allowed_missing=%ld invalid_instead=%ld extra=%ld out_of_order=%ld framing_errors=%ld crc_errors=%ld "
                "reg_errors=%ld worst_row_cycles=%s sim_us=%.1f wall_s=%.1f%s\n",
                c.name.c_str(), pass ? "PASS" : "FAIL", total.rows_checked, total.mismatched_words,
                total.mismatched_rows, total.missing, total.missing_allowed, total.rows_invalid_instead, total.extra,
                total.out_of_order,
                total.framing_errors, total.header_crc_bad + total.payload_crc_bad, register_errors,
                cycles.c_str(), end_ps * 1e-6, wall, reason.c_str());
    std::fflush(stdout);
    return pass ? 0 : 1;
}
