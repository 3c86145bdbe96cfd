// Detector front end: one group's forwarded clock, frame and data pairs at the bit level
#pragma once
#include <cmath>
#include <cstdint>
#include <functional>
#include <algorithm>
#include <vector>

#include "tb_case.h"

class DetectorDriver {
public:
    // Called at the end of line n - 1, before the gap bytes of record n
    using PeriodHook = std::function<void(int group, long period, double time_ps)>;

    DetectorDriver(int group, const Case& c, double drift_ppm, double drift_period_ps, PeriodHook hook)
        : group_(group), case_(c), hook_(hook) {
        base_ppm_ = c.ppm_det[group];
        drift_ppm_ = std::fmax(0.0, std::fmin(drift_ppm, 100.0 - std::fabs(base_ppm_)));
        drift_period_ps_ = drift_period_ps;
        // Groups drift in opposite directions and start at different bit phases. The drift is a cosine
        // over the case, so the phase it adds swings both ways and stays within drift * period / 2 pi.
        drift_sign_ = group ? -1.0 : 1.0;
        boundary_ps_ = 1000.0 + 1111.0 * group;
        line_start_ps.assign(c.det[group].size(), -1.0);
    }

    double next_ps() const { return at_centre_ ? centre_ps_ : boundary_ps_; }

    // Start record 0 at the first byte boundary at or after time_ps
    void start_traffic(double time_ps) {
        start_requested_ = true;
        start_ps_ = time_ps;
    }

    bool finished() const { return state_ == POST; }

    void fire() {
        if (at_centre_) {
            clock = stopped_ ? 0 : (bit_ & 1);
            at_centre_ = false;
            boundary_ps_ = centre_ps_ + bit_ps_ / 2;
            return;
        }

        if (bit_ == 0) next_byte();
        frame = stopped_ ? 0 : (byte_[DATA_LANES] >> (7 - bit_)) & 1;
        unsigned d = 0;
        if (!stopped_)
            for (int lane = 0; lane < DATA_LANES; lane++) d |= ((byte_[lane] >> (7 - bit_)) & 1u) << lane;
        data = d;

        bit_ps_ = 3125.0 / (1.0 + ppm_at(boundary_ps_) * 1e-6);
        centre_ps_ = boundary_ps_ + bit_ps_ / 2;
        at_centre_ = true;
        bit_ = (bit_ + 1) & 7;
    }

    double ppm_at(double t) const {
        return base_ppm_ + drift_sign_ * drift_ppm_ * std::cos(2.0 * M_PI * t / drift_period_ps_);
    }

    int clock = 0;
    int frame = 0;
    unsigned data = 0;
    std::vector<double> line_start_ps;
    double min_ppm = 1e9, max_ppm = -1e9;

private:
    enum State { PRE, GAP, LINE, PRESTOP, STOPPED, POST };

    int group_;
    const Case& case_;
    PeriodHook hook_;
    double base_ppm_, drift_ppm_, drift_period_ps_, drift_sign_;

    double boundary_ps_ = 0, centre_ps_ = 0, bit_ps_ = 3125.0;
    bool at_centre_ = false;
    int bit_ = 0;
    uint8_t byte_[DATA_LANES + 1] = {};

    bool start_requested_ = false;
    double start_ps_ = 0;
    State state_ = PRE;
    bool stopped_ = false;
    long record_ = -1;
    long bytes_left_ = 0;
    long stop_bytes_ = 0;
    long resume_bytes_ = 0;
    int line_byte_ = 0;
    int cut_byte_ = 0;  // line byte at which the clock stops in the middle of the line, 0 for none

    void begin_record(long n) {
        record_ = n;
        hook_(group_, n, boundary_ps_);
        // A group whose clock is stopped in the last record stays stopped after it
        if (n >= (long)case_.det[group_].size()) {
            state_ = POST;
            stopped_ = n > 0 && case_.det[group_][n - 1].stopped;
            return;
        }
        const DetRecord& r = case_.det[group_][n];
        stopped_ = r.stopped;
        state_ = r.stopped ? STOPPED : GAP;
        bytes_left_ = r.stopped ? (long)r.gap + LINE_BYTES : (long)r.gap;
        line_byte_ = 0;
        cut_byte_ = 0;

        // A stop may come in the middle of this line, announced by the event of the next record
        if (!r.stopped && n + 1 < (long)case_.det[group_].size() && case_.det[group_][n + 1].stopped)
            for (const CaseEvent& e : case_.events)
                if (e.kind == "clock_stop" && e.group == group_ && e.period == n + 1 && e.line_bytes > 0)
                    cut_byte_ = (int)e.line_bytes;

        // The clock may come back some bytes into the gap of the record that ends a stop
        if (!r.stopped && n > 0 && case_.det[group_][n - 1].stopped && bytes_left_ > 1) {
            for (const CaseEvent& e : case_.events) {
                if (e.kind != "clock_restart" || e.group != group_ || e.period != n || e.offset_bytes <= 0) continue;
                long held = std::min<long>(e.offset_bytes, bytes_left_ - 1);
                resume_bytes_ = bytes_left_ - held;
                bytes_left_ = held;
                stopped_ = true;
                state_ = STOPPED;
            }
        }

        // A stop may come some idle bytes into the gap, with the clock still running for them
        if (r.stopped && (n == 0 || !case_.det[group_][n - 1].stopped)) {
            for (const CaseEvent& e : case_.events) {
                if (e.kind != "clock_stop" || e.group != group_ || e.period != n || e.offset_bytes <= 0) continue;
                long running = std::min<long>(e.offset_bytes, bytes_left_ - 1);
                stop_bytes_ = bytes_left_ - running;
                bytes_left_ = running;
                stopped_ = false;
                state_ = PRESTOP;
            }
        }
    }

    void next_byte() {
        double p = ppm_at(boundary_ps_);
        min_ppm = std::fmin(min_ppm, p);
        max_ppm = std::fmax(max_ppm, p);

        if (state_ == PRE && start_requested_ && boundary_ps_ >= start_ps_) begin_record(0);

        // skip finished phases (a gap of 0 bytes, a stop of 0 bytes never occurs)
        for (;;) {
            if (state_ == GAP && bytes_left_ == 0) {
                state_ = LINE;
                line_start_ps[record_] = boundary_ps_;
            }
            if (state_ == PRESTOP && bytes_left_ == 0) {
                state_ = STOPPED;
                stopped_ = true;
                bytes_left_ = stop_bytes_;
            }
            if (state_ == STOPPED && bytes_left_ == 0 && resume_bytes_ > 0) {
                state_ = GAP;
                stopped_ = false;
                bytes_left_ = resume_bytes_;
                resume_bytes_ = 0;
                continue;
            }
            if (state_ == STOPPED && bytes_left_ == 0) {
                begin_record(record_ + 1);
                continue;
            }
            if (state_ == LINE && line_byte_ == LINE_BYTES) {
                begin_record(record_ + 1);
                continue;
            }

            // The rest of a cut line passes with the clock stopped, so the next record starts on time
            if (state_ == LINE && cut_byte_ > 0 && line_byte_ == cut_byte_) {
                state_ = STOPPED;
                stopped_ = true;
                bytes_left_ = LINE_BYTES - cut_byte_;
                cut_byte_ = 0;
                continue;
            }
            break;
        }

        for (auto& b : byte_) b = 0;
        if (state_ == GAP || state_ == STOPPED || state_ == PRESTOP) {
            bytes_left_--;
        } else if (state_ == LINE) {
            const DetRecord& r = case_.det[group_][record_];
            for (int lane = 0; lane <= DATA_LANES; lane++) byte_[lane] = r.lanes[lane][line_byte_];
            line_byte_++;
        }

        // a stuck pair holds its level in the gaps too
        if (state_ == GAP || state_ == LINE)
            for (const StuckPair& s : case_.stuck)
                if (s.group == group_ && record_ >= s.first && record_ <= s.last) byte_[s.lane] = s.level ? 0xFF : 0x00;
    }
};
