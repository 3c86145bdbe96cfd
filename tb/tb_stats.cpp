// Statistics, histogram and relock checks of the top-level testbench
#include "tb_stats.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <stdexcept>

#include "Vtb_top.h"
#include "tb_json.h"

namespace {

constexpr uint16_t REG_SATURATED = 0x0310;
constexpr uint16_t REG_HIST = 0x1000;

// A clock quiet for longer than this has stopped
constexpr double CLOCK_GAP_PS = 1e6;
constexpr double CLOCK_RETURN_SLACK_PS = 25e3;

const char* status_name(int status) {
    static const char* names[] = {"OK", "REFUSED", "ADDRESS", "TIMEOUT", "RESET", "LENGTH", "OPCODE", "BUSY", "RANGE",
                                  "SESSION"};
    return status >= 0 && status < 10 ? names[status] : "none";
}

std::string read_file(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    std::stringstream text;
    text << in.rdbuf();
    return text.str();
}

}  // namespace

RegisterPort RegisterPort::from_single(Single single) {
    RegisterPort port;

    // The register bus gives the reply code as rdata of an access that ends with an error
    auto status_of = [](bool error, uint32_t rdata) {
        if (!error) return 0;
        return rdata >= 1 && rdata <= 4 ? (int)rdata : STATUS_TIMEOUT;
    };

    port.read = [single, status_of](uint16_t address, uint16_t count, Done done) {
        auto words = std::make_shared<std::vector<uint32_t>>();
        auto status = std::make_shared<int>(0);
        for (uint16_t i = 0; i < count; i++) {
            bool last = i + 1 == count;
            single(false, (uint16_t)(address + i), 0, [=](bool error, uint32_t rdata) {
                if (*status == 0) {
                    *status = status_of(error, rdata);
                    if (*status == 0) words->push_back(rdata);
                }
                if (last) done(*status, *words);
            });
        }
    };

    port.write = [single, status_of](uint16_t address, const std::vector<uint32_t>& data, Done done) {
        auto status = std::make_shared<int>(0);
        for (size_t i = 0; i < data.size(); i++) {
            bool last = i + 1 == data.size();
            single(true, (uint16_t)(address + i), data[i], [=](bool error, uint32_t rdata) {
                if (*status == 0) *status = status_of(error, rdata);
                if (last) done(*status, {});
            });
        }
    };
    return port;
}

RegisterPort RegisterPort::from_host(HostPort& host) {
    RegisterPort port;
    port.read = [&host](uint16_t address, uint16_t count, Done done) {
        host.read(address, count, [done](const HostReply& reply) {
            done(reply.answered ? reply.status : -1, reply.words);
        });
    };
    port.write = [&host](uint16_t address, const std::vector<uint32_t>& data, Done done) {
        host.write(address, data, [done](const HostReply& reply) {
            done(reply.answered ? reply.status : -1, {});
        });
    };
    return port;
}

void StatsChecks::load(const Case& c) {
    case_ = &c;
    std::string text = read_file(c.dir + "/case.json");
    JsonValue root = JsonParser(text).parse();

    if (root.has("saturated")) {
        const auto& list = root.at("saturated").list();
        if (list.size() != 16) throw std::runtime_error("case.json: saturated does not have 16 counts");
        saturation_checked_ = true;
        for (int b = 0; b < 16; b++) saturated_expected_[b] = (long)list[b].integer();
    }

    if (root.has("accesses")) {
        for (const JsonValue& v : root.at("accesses").list()) {
            Access a;
            const JsonValue& period = v.at("period");
            if (period.kind == JsonValue::STRING) {
                if (period.str() != "end") throw std::runtime_error("case.json: access period is a number or \"end\"");
            } else {
                a.period = (long)period.integer();
            }
            if (v.has("offset_ns")) a.offset_ns = v.at("offset_ns").num();
            a.write = v.has("write") && v.at("write").integer() != 0;
            a.address = (uint16_t)v.at("addr").integer();
            if (a.write) a.data = (uint32_t)v.at("data").integer();
            a.status = (int)v.at("status").integer();
            if (v.has("rdata")) a.rdata = v.at("rdata").integer();
            if (v.has("mask")) a.mask = (uint32_t)v.at("mask").integer();
            accesses_.push_back(a);
        }
    }

    if (root.has("histogram")) {
        const JsonValue& h = root.at("histogram");
        histogram_checked_ = true;
        histogram_start_ = (long)h.at("start_period").integer();
        histogram_lines_ = (long)h.at("lines").integer();
        const auto& counted = h.at("counted").list();
        if (counted.size() != 2) throw std::runtime_error("case.json: histogram.counted needs two ranges");
        for (int g = 0; g < 2; g++) {
            counted_first_[g] = (long)counted[g].list().at(0).integer();
            counted_last_[g] = (long)counted[g].list().at(1).integer();
        }

        std::string path = c.dir + "/" + h.at("file").str();
        std::istringstream lines(read_file(path));
        std::string line;
        long number = 0;
        bins_expected_.assign(16, {});
        std::array<bool, 16> seen{};
        while (std::getline(lines, line)) {
            number++;
            if (line.empty() || line[0] == '#') continue;
            std::istringstream fields(line);
            int beamlet = -1;
            fields >> beamlet;
            if (!fields || beamlet < 0 || beamlet > 15 || seen[beamlet])
                throw std::runtime_error(path + ":" + std::to_string(number) + ": bad or repeated beamlet number");
            seen[beamlet] = true;
            for (int v = 0; v < 256; v++) {
                std::string hex;
                fields >> hex;
                char* end = nullptr;
                unsigned long value = hex.empty() ? 0 : std::strtoul(hex.c_str(), &end, 16);
                if (hex.empty() || *end != '\0' || value >= 1ul << 18)
                    throw std::runtime_error(path + ":" + std::to_string(number) + ": bin " + std::to_string(v) +
                                             " is not an 18-bit hex count");
                bins_expected_[beamlet][v] = (uint32_t)value;
            }
            std::string rest;
            if (fields >> rest) throw std::runtime_error(path + ":" + std::to_string(number) + ": more than 256 bins");
        }
        for (int b = 0; b < 16; b++)
            if (!seen[b]) throw std::runtime_error(path + ": no bins for beamlet " + std::to_string(b));
        bins_.assign(16, {});
        bins_status_.fill(-1);
        saturating_ = h.has("saturating") && h.at("saturating").kind == JsonValue::BOOL && h.at("saturating").boolean;
    }

    if (root.has("reset_line")) {
        const JsonValue& r = root.at("reset_line");
        const std::string& group = r.at("group").str();
        if (group != "a" && group != "b") throw std::runtime_error("case.json: reset_line.group is \"a\" or \"b\"");
        if (!saturating_ || !saturation_checked_)
            throw std::runtime_error("case.json: reset_line needs saturated counts and a saturating histogram");
        reset_line_checked_ = true;
        reset_group_ = group == "b";
        reset_period_ = (long)r.at("period").integer();
        held_bytes_ = (long)r.at("held_bytes").integer();
    }

    if (root.has("relock")) {
        const JsonValue& r = root.at("relock");
        relock_checked_ = true;
        const std::string& group = r.at("group").str();
        if (group != "a" && group != "b") throw std::runtime_error("case.json: relock.group is \"a\" or \"b\"");
        relock_group_ = group == "b";
        relock_return_period_ = (long)r.at("clock_return_period").integer();
        relock_readable_period_ = (long)r.at("first_readable_period").integer();
        relock_lines_ = (long)r.at("relock_lines").integer();
        relock_limit_ = (long)r.at("limit_lines").integer();
    }

    if (root.has("restart_handshakes")) {
        const JsonValue& h = root.at("restart_handshakes");
        handshakes_checked_ = true;
        handshakes_expected_ = {(long)h.at("a").integer(), (long)h.at("b").integer()};
    }
}

void StatsChecks::issue(size_t index) {
    Access& a = accesses_[index];
    a.issued_ps = now_ps_;
    outstanding_++;
    auto done = [this, index](int status, const std::vector<uint32_t>& words) {
        Access& b = accesses_[index];
        b.done = true;
        b.got_status = status;
        b.got_rdata = words.empty() ? 0 : words[0];
        b.answered_ps = now_ps_;
        outstanding_--;
    };
    if (a.write) port_.write(a.address, {a.data}, done);
    else port_.read(a.address, 1, done);
}

void StatsChecks::line_period(int group, long period, double time_ps) {
    if (group != 0) return;
    for (size_t i = 0; i < accesses_.size(); i++)
        if (accesses_[i].period == period) pending_.push_back({time_ps + accesses_[i].offset_ns * 1e3, i});
}

void StatsChecks::observe(double now_ps, const Vtb_top& top) {
    now_ps_ = now_ps;
    for (size_t i = 0; i < pending_.size();) {
        if (pending_[i].due_ps > now_ps) {
            i++;
            continue;
        }
        size_t index = pending_[i].access;
        pending_.erase(pending_.begin() + i);
        issue(index);
    }
    if (handshakes_checked_) observe_handshakes(now_ps, top);
    if (!relock_checked_) return;

    // Forwarded clocks, and their return after a stop
    for (int g = 0; g < 2; g++) {
        int level = (top.det_clk >> g) & 1;
        if (level == last_clock_[g]) continue;
        if (last_toggle_ps_[g] >= 0 && now_ps - last_toggle_ps_[g] > CLOCK_GAP_PS) clock_return_ps_[g] = now_ps;
        last_clock_[g] = level;
        last_toggle_ps_[g] = now_ps;
    }

    // First readable line of the relocked group in the core
    int g = relock_group_;
    if (clock_return_ps_[g] < 0 || readable_ps_ >= 0) return;
    bool readable = (top.window_readable >> g) & 1 && (top.window_up >> g) & 1;
    if (!readable) {
        readable_low_seen_ = true;
    } else if (readable_low_seen_) {
        readable_ps_ = now_ps;
        readable_line_ = g ? top.window_ended_b : top.window_ended_a;
    }
}

void StatsChecks::observe_handshakes(double now_ps, const Vtb_top& top) {
    for (int g = 0; g < 2; g++) {
        bool request = (top.restart_request >> g) & 1, done = (top.restart_done >> g) & 1;
        int& phase = handshake_phase_[g];
        const char* fault = nullptr;
        if (phase == 0 && done) fault = "done raised without a request";
        else if (phase == 0 && request) phase = 1;
        else if (phase == 1 && !request && !done) fault = "request lowered before done was raised";
        else if (phase == 1 && done) phase = request ? 2 : 3;
        else if (phase == 2 && !done) fault = "done lowered while the request was high";
        else if (phase == 2 && !request) phase = 3;
        else if (phase == 3 && request) fault = "new request before done was lowered";
        else if (phase == 3 && !done) {
            handshakes_[g]++;
            phase = 0;
        }
        if (!fault) continue;
        phase = request ? 1 : 0;
        if (handshake_errors_.size() < 6) {
            char text[128];
            std::snprintf(text, sizeof text, "group %c at %.3f us: %s", 'A' + g, now_ps * 1e-6, fault);
            handshake_errors_.push_back(text);
        }
    }
}

void StatsChecks::packet(int link, const std::vector<uint32_t>& words, double time_ps) {
    if (!relock_checked_) return;
    auto byte = [&](int n) { return (unsigned)(words[n / 3] >> (16 - 8 * (n % 3))) & 0xFF; };
    unsigned flags = byte(1);
    unsigned mask = byte(24) << 8 | byte(25);
    int other = 1 - relock_group_;
    bool out = (flags >> (1 + other)) & 1;
    unsigned flagged = mask & (0xFFu << (8 * other));
    if (!out && !flagged) return;
    other_flagged_[link]++;
    if (other_flag_notes_.size() < 6) {
        char text[160];
        uint32_t row = (uint32_t)byte(4) << 24 | byte(5) << 16 | byte(6) << 8 | byte(7);
        std::snprintf(text, sizeof text, "link %c row %u at %.3f us: flags %02X, sub-field mask %04X", 'A' + link, row,
                      time_ps * 1e-6, flags, mask);
        other_flag_notes_.push_back(text);
    }
}

void StatsChecks::read_back() {
    for (size_t i = 0; i < accesses_.size(); i++)
        if (accesses_[i].period < 0) issue(i);

    if (saturation_checked_) {
        outstanding_++;
        port_.read(REG_SATURATED, 16, [this](int status, const std::vector<uint32_t>& words) {
            saturated_status_ = status;
            for (size_t b = 0; b < 16 && b < words.size(); b++) saturated_[b] = words[b];
            if (status == 0 && words.size() != 16) saturated_status_ = STATUS_TIMEOUT;
            outstanding_--;
        });
    }

    if (histogram_checked_) {
        for (int b = 0; b < 16; b++) {
            outstanding_++;
            port_.read(REG_HIST + 256 * b, 256, [this, b](int status, const std::vector<uint32_t>& words) {
                bins_status_[b] = status == 0 && words.size() != 256 ? STATUS_TIMEOUT : status;
                for (size_t v = 0; v < 256 && v < words.size(); v++) bins_[b][v] = words[v];
                outstanding_--;
            });
        }
    }
}

void StatsChecks::check_access(const Access& a, std::vector<std::string>& failures) const {
    char what[96];
    if (a.period < 0) std::snprintf(what, sizeof what, "%s %04X at the end", a.write ? "write" : "read", a.address);
    else std::snprintf(what, sizeof what, "%s %04X at period %ld", a.write ? "write" : "read", a.address, a.period);
    if (!a.done) {
        std::printf("access: %s not answered\n", what);
        failures.push_back(std::string("access ") + what + " was not answered");
        return;
    }
    bool ok = a.got_status == a.status;
    bool compare = !a.write && a.status == 0 && a.rdata >= 0;
    if (compare) ok &= (a.got_rdata & a.mask) == ((uint32_t)a.rdata & a.mask);
    char got[64] = "", want[64] = "";
    if (!a.write && a.got_status == 0) std::snprintf(got, sizeof got, " rdata=%08X", a.got_rdata);
    if (compare) std::snprintf(want, sizeof want, " rdata=%08llX (mask %08X)", a.rdata, a.mask);
    std::printf("access: %s at %.3f us gave %s%s, expected %s%s%s\n", what, a.issued_ps * 1e-6,
                status_name(a.got_status), got, status_name(a.status), want, ok ? "" : " (wrong)");
    if (!ok) failures.push_back(std::string("access ") + what + " got a wrong reply");
}

void StatsChecks::report(const std::vector<double>* line_starts, const LinkCounts* counts, bool complete,
                         std::vector<std::string>& failures) {
    if (!case_) return;
    if (!complete && (saturation_checked_ || histogram_checked_ || relock_checked_ || !accesses_.empty())) {
        std::printf("statistics checks: not judged, the case did not run to its end\n");
        return;
    }
    for (const Access& a : accesses_) check_access(a, failures);

    // The pixels of a line cut by a det reset count by the rule for a cut line, from the bytes that
    // had arrived when the domain entered reset. A byte that the reset ends inside may count or not.
    long slack[16] = {};
    if (reset_line_checked_) {
        int g = reset_group_;
        double start = (long)line_starts[g].size() > reset_period_ ? line_starts[g][reset_period_] : -1;
        double reset = -1;
        if (reset_starts_ && start >= 0)
            for (double t : reset_starts_[1 + g])
                if (t > start) {
                    reset = t;
                    break;
                }
        if (reset < 0) {
            std::printf("reset line: det_%c was not seen to enter reset during line period %ld\n", "ab"[g], reset_period_);
            failures.push_back("time of the det reset not measured");
        } else {
            double byte_ps = 25000.0 / (1.0 + case_->ppm_det[g] * 1e-6);
            long bytes = (long)std::floor((reset - start) / byte_ps);
            long pixels = std::max(0L, bytes - held_bytes_);
            std::printf("reset line: det_%c entered reset at %.3f us, %ld bytes into line period %ld, so its pixels 0 "
                        "to %ld count, give or take one\n",
                        "ab"[g], reset * 1e-6, bytes, reset_period_, pixels - 1);
            for (int b = 8 * g; b < 8 * g + 8; b++) {
                saturated_expected_[b] += pixels;
                if (histogram_checked_) bins_expected_[b][255] += (uint32_t)pixels;
                slack[b] = 1;
            }
        }
    }
    auto near = [](long got, long want, long allowed) { return std::labs(got - want) <= allowed; };

    if (saturation_checked_) {
        std::string got, want;
        for (int b = 0; b < 16; b++) {
            got += (b ? " " : "") + std::to_string(saturated_[b]);
            want += (b ? " " : "") + std::to_string(saturated_expected_[b]);
        }
        if (saturated_status_ != 0) {
            std::printf("saturated pixels: not read (%s)\n", status_name(saturated_status_));
            failures.push_back("saturation counts could not be read");
        } else {
            bool equal = true;
            for (int b = 0; b < 16; b++) equal &= near(saturated_[b], saturated_expected_[b], slack[b]);
            std::printf("saturated pixels: %s (case: %s)%s\n", got.c_str(), want.c_str(), equal ? "" : " (wrong)");
            if (!equal) failures.push_back("saturation counts differ from the case");
        }
    }

    if (histogram_checked_) {
        for (const Access& a : accesses_) {
            if (a.period != histogram_start_ || !a.write) continue;
            double start = line_starts[0].size() > (size_t)histogram_start_ ? line_starts[0][histogram_start_] : -1;
            std::printf("histogram: start issued at %.3f us and acknowledged at %.3f us, line period %ld of group A "
                        "starts at %.3f us\n",
                        a.issued_ps * 1e-6, a.answered_ps * 1e-6, histogram_start_, start * 1e-6);
        }
        long read = 0, wrong_bins = 0, wrong_beamlets = 0;
        int shown = 0;
        for (int b = 0; b < 16; b++) {
            if (bins_status_[b] != 0) {
                std::printf("histogram: bins of beamlet %d not read (%s)\n", b, status_name(bins_status_[b]));
                continue;
            }
            read++;
            long wrong = 0, total = 0, total_expected = 0;
            for (int v = 0; v < 256; v++) {
                total += bins_[b][v];
                total_expected += bins_expected_[b][v];
                if (near(bins_[b][v], bins_expected_[b][v], v == 255 ? slack[b] : 0)) continue;
                wrong++;
                if (shown++ < 8)
                    std::printf("histogram: beamlet %d bin %02X is %u, the model has %u\n", b, v, bins_[b][v],
                                bins_expected_[b][v]);
            }
            std::printf("histogram: beamlet %d, %ld pixels counted (model %ld), %ld bins differ\n", b, total,
                        total_expected, wrong);
            wrong_bins += wrong;
            wrong_beamlets += wrong > 0;
        }
        std::printf("histogram: %ld of 16 beamlets read, %ld bins differ in %ld beamlets (model counts periods %ld to "
                    "%ld in group A, %ld to %ld in group B)\n",
                    read, wrong_bins, wrong_beamlets, counted_first_[0], counted_last_[0], counted_first_[1],
                    counted_last_[1]);
        if (read != 16) failures.push_back("histogram bins could not be read");
        if (wrong_bins) failures.push_back("histogram bins differ from the model");

        // Every counted pixel saturates and no other pixel does, so the bins of a beamlet hold
        // exactly the pixels that SATURATED counted
        if (saturating_ && saturated_status_ == 0) {
            long differ = 0;
            for (int b = 0; b < 16; b++) {
                if (bins_status_[b] != 0) continue;
                long total = 0;
                for (int v = 0; v < 256; v++) total += bins_[b][v];
                bool equal = total == saturated_[b] && (long)bins_[b][255] == saturated_[b];
                differ += !equal;
                std::printf("histogram against SATURATED: beamlet %d bins hold %ld pixels, %u of them in bin FF, "
                            "SATURATED %ld%s\n",
                            b, total, bins_[b][255], saturated_[b], equal ? "" : " (wrong)");
            }
            if (differ) failures.push_back("histogram bins differ from SATURATED in " + std::to_string(differ) + " beamlets");
        } else if (saturating_) {
            failures.push_back("histogram bins not compared with SATURATED, which could not be read");
        }
    }

    if (relock_checked_) {
        int g = relock_group_;
        char name = "ab"[g];
        long lines = -1;
        long period = -1;
        if (clock_return_ps_[g] >= 0 && readable_ps_ >= 0) {
            lines = 0;
            // The first edge comes up to a bit after the byte boundary at which the clock runs again,
            // so a line that starts with the clock's return is counted
            for (double start : line_starts[g])
                lines += start > clock_return_ps_[g] - CLOCK_RETURN_SLACK_PS && start <= readable_ps_;
            period = readable_line_ - case_->first_line_index;
            std::printf("relock %c: clock back at %.3f us, first readable line %ld (period %ld, model %ld) in the core "
                        "at %.3f us, %.2f us or %.2f line periods later\n",
                        name, clock_return_ps_[g] * 1e-6, readable_line_, period, relock_readable_period_,
                        readable_ps_ * 1e-6, (readable_ps_ - clock_return_ps_[g]) * 1e-6,
                        (readable_ps_ - clock_return_ps_[g]) * 1e-3 / case_->trigger_period_ns);
        } else {
            std::printf("relock %c: %s\n", name,
                        clock_return_ps_[g] < 0 ? "the clock was never seen to come back"
                                                : "no line became readable after the clock came back");
        }
        std::printf("relock_lines %c %ld\n", name, lines);
        std::printf("relock %c: %ld line starts from the clock's return to the first readable line (model %ld, "
                    "limit %ld)\n",
                    name, lines, relock_lines_, relock_limit_);
        if (lines < 0) failures.push_back("relock time not measured");
        else if (lines > relock_limit_) failures.push_back("relock took more lines than the limit");
        else if (lines != relock_lines_ || period != relock_readable_period_)
            failures.push_back("relock time differs from the model");

        int other = 1 - g;
        std::printf("relock %c: rows with group %c flagged or left out: link A %ld, link B %ld; rows missing %ld and "
                    "%ld, late %ld and %ld\n",
                    name, "AB"[other], other_flagged_[0], other_flagged_[1], counts[0].missing, counts[1].missing,
                    counts[0].late, counts[1].late);
        for (const auto& note : other_flag_notes_) std::printf("relock %c: %s\n", name, note.c_str());
        if (other_flagged_[0] + other_flagged_[1]) failures.push_back("rows of the running group flagged");
    }

    if (handshakes_checked_) {
        for (int g = 0; g < 2; g++)
            std::printf("edge clock restarts of group %c: %ld four-phase handshakes done (case: %ld)%s\n", 'A' + g,
                        handshakes_[g], handshakes_expected_[g], handshake_phase_[g] ? ", one unfinished" : "");
        for (const auto& e : handshake_errors_) std::printf("edge clock restart: %s\n", e.c_str());
        if (!handshake_errors_.empty()) failures.push_back("edge clock restart handshake out of order");
        if (handshakes_ != handshakes_expected_ || handshake_phase_[0] || handshake_phase_[1])
            failures.push_back("edge clock restart handshakes differ from the case");
    }
}
