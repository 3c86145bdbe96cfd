// Status LED checks of the top-level testbench
#include "tb_leds.h"

#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "Vtb_top.h"
#include "tb_json.h"
#include "verilated_vpi.h"

namespace {

constexpr uint16_t REG_STATUS = 0x0010;
constexpr int HEARTBEAT_BITS = 27;

// A toggle seen this many clock edges after the count says is still taken as on time, for the
// LED's output register and a load that lands between two edges
constexpr double EARLY_EDGES = 1.0, LATE_EDGES = 4.0;

std::string lit_list(uint32_t bits) {
    std::string text;
    for (int led = 0; led < 16; led++)
        if (bits >> led & 1) text += (text.empty() ? "" : ", ") + std::to_string(led);
    return text;
}

// The model's scopes are named after its top instance, so the prefix depends on how the
// testbench named it
vpiHandle find_signal(const std::string& path) {
    for (const char* prefix : {"tb_top.tb_top.dut.", "TOP.tb_top.dut.", "tb_top.dut."}) {
        std::string name = prefix + path;
        vpiHandle handle = vpi_handle_by_name((PLI_BYTE8*)name.c_str(), nullptr);
        if (handle) return handle;
    }
    return nullptr;
}

}  // namespace

void LedChecks::load(const Case& c) {
    case_ = &c;
    std::ifstream in(c.dir + "/case.json");
    std::stringstream text;
    text << in.rdbuf();
    JsonValue root = JsonParser(text.str()).parse();
    if (!root.has("leds")) return;
    const JsonValue& leds = root.at("leds");

    for (const JsonValue& v : leds.at("steps").list()) {
        Step s;
        s.name = v.at("name").str();
        if (v.has("at_ns")) s.at_ns = v.at("at_ns").num();
        else s.period = (long)v.at("period").integer();
        if (v.has("offset_ns")) s.offset_ns = v.at("offset_ns").num();
        if (v.has("status")) s.status = v.at("status").integer();
        if (v.has("status_mask")) s.status_mask = (uint32_t)v.at("status_mask").integer();
        s.value = (uint32_t)v.at("value").integer();
        if (v.has("mask")) s.mask = (uint32_t)v.at("mask").integer();
        if (s.value & ~s.mask) throw std::runtime_error("case.json: LED step " + s.name + " expects bits outside its mask");
        if (s.at_ns >= 0) s.due_ps = s.at_ns * 1e3;
        steps_.push_back(s);
    }

    if (leds.has("heartbeats")) {
        for (const JsonValue& v : leds.at("heartbeats").list()) {
            Heartbeat h;
            h.name = v.at("name").str();
            h.counter = v.at("counter").str();
            h.period = (long)v.at("period").integer();
            if (v.has("offset_ns")) h.offset_ns = v.at("offset_ns").num();
            h.preload = (uint32_t)v.at("preload").integer();
            h.led = (int)v.at("led").integer();
            h.clock_mhz = v.at("clock_mhz").num();
            h.cycles = (long)v.at("cycles").integer();
            if (h.led < 0 || h.led > 15 || h.clock_mhz <= 0 || h.cycles <= 0)
                throw std::runtime_error("case.json: heartbeat " + h.name + " needs an LED, a clock and a cycle count");
            heartbeats_.push_back(h);
        }
    }
}

void LedChecks::line_period(int group, long period, double time_ps) {
    if (group != 0) return;
    for (Step& s : steps_)
        if (s.period == period) s.due_ps = time_ps + s.offset_ns * 1e3;
    for (Heartbeat& h : heartbeats_)
        if (h.period == period) h.due_ps = time_ps + h.offset_ns * 1e3;
}

void LedChecks::observe(double now_ps, const Vtb_top& top) {
    uint32_t leds = top.status_led;

    for (size_t i = 0; i < steps_.size(); i++) {
        Step& s = steps_[i];
        if (s.sampled || s.due_ps < 0) continue;
        if (s.sample_now || (s.status < 0 && now_ps >= s.due_ps)) {
            s.sampled = true;
            s.leds = leds;
            s.sampled_ps = now_ps;
            continue;
        }
        if (s.waiting || now_ps < s.due_ps) continue;

        // The reply comes at a sys edge, so the LEDs are sampled at the evaluation after it
        s.waiting = true;
        outstanding_++;
        port_.read(REG_STATUS, 1, [this, i](int status, const std::vector<uint32_t>& words) {
            Step& answered = steps_[i];
            answered.status_reply = status;
            answered.status_read = words.empty() ? 0 : words[0];
            answered.sample_now = true;
            outstanding_--;
        });
    }

    for (Heartbeat& h : heartbeats_) {
        if (!h.loaded && h.missing.empty() && h.due_ps >= 0 && now_ps >= h.due_ps) load_counter(h, now_ps, top);
        if (!h.loaded || h.changed_ps >= 0) continue;
        int level = leds >> h.led & 1;
        if (level != h.level_at_load) {
            h.changed_ps = now_ps;
            h.level_after = level;
        }
    }
}

void LedChecks::load_counter(Heartbeat& h, double now_ps, const Vtb_top& top) {
    vpiHandle handle = find_signal(h.counter);
    if (!handle) {
        h.missing = "no counter " + h.counter + " below assembler_top in the image";
        return;
    }
    int size = vpi_get(vpiSize, handle);
    if (size != HEARTBEAT_BITS) {
        h.missing = h.counter + " has " + std::to_string(size) + " bits, not " + std::to_string(HEARTBEAT_BITS);
        return;
    }
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(handle, &value);
    h.value_before = (uint32_t)value.value.integer;
    value.value.integer = (PLI_INT32)h.preload;
    vpi_put_value(handle, &value, nullptr, vpiNoDelay);
    h.loaded = true;
    h.loaded_ps = now_ps;
    h.level_at_load = top.status_led >> h.led & 1;
}

void LedChecks::report(bool complete, std::vector<std::string>& failures) {
    if (steps_.empty() && heartbeats_.empty()) return;

    for (const Step& s : steps_) {
        if (!s.sampled) {
            std::printf("leds: %s never sampled%s\n", s.name.c_str(), complete ? "" : ", the case did not run to its end");
            failures.push_back("LED step " + s.name + " not reached");
            continue;
        }
        bool status_ok = true;
        char status[96] = "";
        if (s.status >= 0) {
            status_ok = s.status_reply == 0 && (s.status_read & s.status_mask) == ((uint32_t)s.status & s.status_mask);
            if (s.status_reply == 0)
                std::snprintf(status, sizeof status, ", STATUS %03X (expected %03llX under %03X)", s.status_read,
                              s.status, s.status_mask);
            else
                std::snprintf(status, sizeof status, ", STATUS not read (reply %d)", s.status_reply);
        }
        uint32_t wrong = (s.leds ^ s.value) & s.mask;
        std::printf("leds: %s at %.3f us: %04X, expected %04X under %04X%s%s\n", s.name.c_str(), s.sampled_ps * 1e-6,
                    s.leds, s.value, s.mask, status, wrong || !status_ok ? " (wrong)" : "");
        if (wrong & s.leds) std::printf("leds: %s: LED %s lit, should be dark\n", s.name.c_str(), lit_list(wrong & s.leds).c_str());
        if (wrong & ~s.leds)
            std::printf("leds: %s: LED %s dark, should be lit\n", s.name.c_str(), lit_list(wrong & ~s.leds).c_str());
        if (!status_ok) failures.push_back("LED step " + s.name + ": STATUS is not the state the step needs");
        if (wrong) failures.push_back("LED step " + s.name + ": LED " + lit_list(wrong) + " wrong");
    }

    for (const Heartbeat& h : heartbeats_) {
        if (!h.missing.empty()) {
            std::printf("leds: %s: %s, LED %d not checked\n", h.name.c_str(), h.missing.c_str(), h.led);
            failures.push_back("LED " + std::to_string(h.led) + " heartbeat: " + h.missing);
            continue;
        }
        if (!h.loaded) {
            std::printf("leds: %s: counter never loaded\n", h.name.c_str());
            failures.push_back("LED " + std::to_string(h.led) + " heartbeat: counter never loaded");
            continue;
        }
        std::printf("leds: %s: %s loaded with %07X (was %07X) at %.3f us, LED %d %s\n", h.name.c_str(),
                    h.counter.c_str(), h.preload, h.value_before, h.loaded_ps * 1e-6, h.led,
                    h.level_at_load ? "lit" : "dark");
        if (h.changed_ps < 0) {
            std::printf("leds: %s: LED %d never changed after the load (expected after %ld edges)\n", h.name.c_str(),
                        h.led, h.cycles);
            failures.push_back("LED " + std::to_string(h.led) + " heartbeat did not toggle");
            continue;
        }
        double edges = (h.changed_ps - h.loaded_ps) * 1e-6 * h.clock_mhz * (1.0 + case_->ppm_osc * 1e-6);
        bool on_time = edges >= h.cycles - EARLY_EDGES && edges <= h.cycles + LATE_EDGES;
        std::printf("leds: %s: LED %d %s %.1f clock edges after the load (expected %ld)%s\n", h.name.c_str(), h.led,
                    h.level_after ? "lit" : "went dark", edges, h.cycles, on_time ? "" : " (wrong)");
        if (!on_time) failures.push_back("LED " + std::to_string(h.led) + " heartbeat toggled at the wrong count");
    }
}
