// Timed host commands of a case, their copies and replies, domain reset counts and end reads
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "tb_hooks.h"

namespace {

struct Sent {
    const HostCommand* spec = nullptr;
    std::string what;
    int copies_answered = 0, copies_done = 0;
    double queued_ps = -1;
    HostReply first;
    bool finished = false;
};

class CommandRunner {
public:
    void start(CaseContext& context) {
        context_ = &context;
        sent_.clear();
        for (const HostCommand& h : context.c.host_commands) {
            Sent s;
            s.spec = &h;
            char what[96];
            std::snprintf(what, sizeof what, "host command %02X to %04X at period %ld%s", h.opcode, h.address, h.period,
                          h.concurrent ? " from the second host, concurrent" : h.station ? " from the second host" : "");
            s.what = what;
            sent_.push_back(std::make_shared<Sent>(s));
        }
        end_reads_done_ = 0;
    }

    void period(CaseContext& context, long period) {
        for (auto& s : sent_)
            if (s->spec->period == period) issue(context.host, s);
    }

    void end(CaseContext& context) {
        for (const RegCheck& r : context.c.end_reads) {
            context.host.read(r.addr, 1, [this, r](const HostReply& reply) {
                end_reads_done_++;
                uint32_t value = reply.words.empty() ? 0 : reply.words[0];
                bool ok = reply.answered && reply.status == STATUS_OK && reply.words.size() == 1 &&
                          (r.rdata < 0 || (value & r.mask) == ((uint32_t)r.rdata & r.mask));
                std::printf("end read %04X: %s status %u value %08X, expected %08llX under %08X%s\n", r.addr,
                            reply.answered ? "answered" : "no reply", reply.status, value, r.rdata, r.mask,
                            ok ? "" : " (wrong)");
                if (!ok) fail("end read of " + hex(r.addr) + " gave a wrong reply");
            });
        }
    }

    void verdict(CaseContext& context) {
        for (auto& s : sent_)
            if (!s->finished)
                fail(s->what + ": " + std::to_string(s->copies_done) + " of " + std::to_string(s->spec->copies) +
                     " copies done by the end of the case");
        if (end_reads_done_ != context.c.end_reads.size()) fail("end reads not all done");
        for (auto& s : sent_)
            if (s->spec->concurrent && s->copies_done > 0) check_overlap(*s);
        for (const auto& r : context.c.resets) {
            long seen = context.reset_starts ? (long)context.reset_starts[r.first].size() : -1;
            std::printf("resets of reset bit %d: %ld after the load (case: %ld)\n", r.first, seen, r.second);
            if (seen != r.second)
                fail("reset bit " + std::to_string(r.first) + " domain entered reset " + std::to_string(seen) +
                     " times, the case says " + std::to_string(r.second));
        }
    }

private:
    static std::string hex(uint32_t value) {
        char text[16];
        std::snprintf(text, sizeof text, "%04X", value);
        return text;
    }

    void fail(const std::string& text) {
        std::printf("host commands: %s\n", text.c_str());
        context_->failures.push_back(text);
    }

    // The first copy goes out numbered by its host unless the case fixes its number or
    // session, and every further copy repeats the number and session of the first
    void issue(HostPort& host, const std::shared_ptr<Sent>& s) {
        const HostCommand& h = *s->spec;
        if (h.restart >= 0) host.restart((uint32_t)h.restart, h.station);
        s->queued_ps = host.now_ps();
        auto done = [this, &host, s](const HostReply& reply) { take(host, s, reply); };
        double timeout_ps = h.timeout_us > 0 ? h.timeout_us * 1e6 : -1;
        HostStation& station = host.stations[h.station];
        int sender = h.concurrent ? 1 : 0;
        if (h.sequence >= 0 || h.session >= 0) {
            uint32_t sequence = h.sequence >= 0 ? (uint32_t)h.sequence : station.next_sequence++;
            uint16_t session = h.session >= 0 ? (uint16_t)h.session : station.next_session;
            host.raw(sequence, (uint8_t)h.opcode, h.count, h.address, h.first, session, h.data, done, timeout_ps,
                     h.station, h.lost_replies, sender);
        } else if (h.opcode == OPCODE_OPEN_SESSION) {
            host.open_session(done, h.station, h.lost_replies, timeout_ps, sender);
        } else {
            host.numbered((uint8_t)h.opcode, h.count, h.address, h.first, h.data, done, h.station, h.lost_replies,
                          timeout_ps, sender);
        }
    }

    void take(HostPort& host, const std::shared_ptr<Sent>& s, const HostReply& reply) {
        const HostCommand& h = *s->spec;
        int copy = s->copies_done++;
        if (reply.answered) s->copies_answered++;
        std::printf("%s, copy %d of sequence %u session %u: %s at %.3f us, status %u count %u session %u, "
                    "%d sent, %d opens\n",
                    s->what.c_str(), copy + 1, reply.command_sequence, reply.command_session,
                    reply.answered ? "answered" : "no reply", reply.received_ps * 1e-6, reply.status, reply.count,
                    reply.session, reply.sends, reply.opens);

        if (copy == 0) {
            s->first = reply;
            check_first(*s, reply);
        } else if (reply.answered != s->first.answered || reply.sequence != s->first.sequence ||
                   reply.opcode != s->first.opcode || reply.status != s->first.status ||
                   reply.count != s->first.count || reply.address != s->first.address ||
                   reply.session != s->first.session || reply.bytes != s->first.bytes) {
            fail(s->what + ": copy " + std::to_string(copy + 1) + " got another reply than the first");
        }

        if (s->copies_done < h.copies) {
            HostReply first = s->first;
            host.at(reply.received_ps + h.gap_ns * 1e3, [this, &host, s, first] {
                const HostCommand& command = *s->spec;
                host.raw(first.command_sequence, (uint8_t)command.opcode, command.count, command.address,
                         command.first, first.command_session, command.data,
                         [this, &host, s](const HostReply& again) { take(host, s, again); },
                         command.timeout_us > 0 ? command.timeout_us * 1e6 : -1, command.station, 0,
                         command.concurrent ? 1 : 0);
            });
        } else {
            s->finished = true;
        }
    }

    // A concurrent command must reach the board while a command of the first host runs, and is
    // answered only after that command
    void check_overlap(const Sent& c) {
        const Sent* running = nullptr;
        for (auto& s : sent_) {
            const HostReply& f = s->first;
            if (s->spec->station == 0 && s->copies_done > 0 && f.answered && f.sent_ps < c.first.sent_ps &&
                c.first.sent_ps < f.received_ps)
                running = s.get();
        }
        if (!running) {
            fail(c.what + ": no command of the first host was in flight when it reached the board at " +
                 std::to_string(c.first.sent_ps * 1e-6) + " us");
            return;
        }
        std::printf("%s: reached the board at %.3f us, while %s ran (sent by %.3f us, reply at %.3f us), own reply "
                    "at %.3f us\n",
                    c.what.c_str(), c.first.sent_ps * 1e-6, running->what.c_str(), running->first.sent_ps * 1e-6,
                    running->first.received_ps * 1e-6, c.first.received_ps * 1e-6);
        if (c.first.answered && c.first.received_ps < running->first.received_ps)
            fail(c.what + ": answered before " + running->what);
    }

    void check_first(const Sent& s, const HostReply& reply) {
        const HostCommand& h = *s.spec;
        if (!h.answered) {
            if (reply.answered) fail(s.what + ": answered, but the command must be dropped");
            return;
        }
        if (!reply.answered) {
            fail(s.what + ": no reply");
            return;
        }
        if (reply.opcode != (h.opcode | 0x80)) fail(s.what + ": reply opcode " + hex(reply.opcode));
        if (reply.status != h.status)
            fail(s.what + ": status " + std::to_string(reply.status) + ", expected " + std::to_string(h.status));
        if (reply.sequence != reply.command_sequence) fail(s.what + ": reply carries another sequence number");
        if (h.reply_count >= 0 && reply.count != h.reply_count)
            fail(s.what + ": count " + std::to_string(reply.count) + ", expected " + std::to_string(h.reply_count));
        if (h.reply_session >= 0 && reply.session != h.reply_session)
            fail(s.what + ": session " + std::to_string(reply.session) + ", expected " +
                 std::to_string(h.reply_session));
        if (h.reply_opens >= 0 && reply.opens != h.reply_opens)
            fail(s.what + ": " + std::to_string(reply.opens) + " opens, expected " + std::to_string(h.reply_opens));
        if (reply.opens <= 1 && reply.sends != 1 + h.lost_replies)
            fail(s.what + ": sent " + std::to_string(reply.sends) + " times, expected " +
                 std::to_string(1 + h.lost_replies));
        if (!h.words.empty()) {
            bool equal = reply.words.size() == h.words.size();
            for (size_t i = 0; equal && i < h.words.size(); i++) equal = (reply.words[i] & h.mask) == (h.words[i] & h.mask);
            if (!equal) fail(s.what + ": read data differ from the case");
        }

        // The reply must be complete on the wire before the domain's reset starts, and the reset must come
        if (!h.before_reset.empty() && context_->reset_starts) {
            const std::vector<double>& starts = context_->reset_starts[reset_bit(h.before_reset)];
            double start = -1;
            for (double t : starts)
                if (t >= s.queued_ps) {
                    start = t;
                    break;
                }
            std::printf("%s: reply at %.3f us, %s reset %s\n", s.what.c_str(), reply.received_ps * 1e-6,
                        h.before_reset.c_str(), start < 0 ? "not yet started" : "already started");
            if (start >= 0) fail(s.what + ": " + h.before_reset + " was reset before the reply had left");
            pending_reset_.push_back({reset_bit(h.before_reset), reply.received_ps, s.what});
        }
    }

public:
    // A reset that must follow a reply is checked once the case is over
    void check_followers(CaseContext& context) {
        for (const auto& p : pending_reset_) {
            bool seen = false;
            for (double t : context.reset_starts[p.bit]) seen |= t >= p.after_ps;
            if (!seen) fail(p.what + ": the reset never followed its reply");
        }
    }

private:
    struct Follower {
        int bit;
        double after_ps;
        std::string what;
    };

    CaseContext* context_ = nullptr;
    std::vector<std::shared_ptr<Sent>> sent_;
    std::vector<Follower> pending_reset_;
    size_t end_reads_done_ = 0;
};

CommandRunner runner;

const bool registered = [] {
    CaseHooks& hooks = case_hooks();
    hooks.start.push_back([](CaseContext& context) { runner.start(context); });
    hooks.period.push_back([](CaseContext& context, long period) { runner.period(context, period); });
    hooks.end.push_back([](CaseContext& context) { runner.end(context); });
    hooks.verdict.push_back([](CaseContext& context) {
        runner.verdict(context);
        if (context.reset_starts) runner.check_followers(context);
    });
    return true;
}();

}  // namespace
