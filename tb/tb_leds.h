// Status LED checks of the top-level testbench
#pragma once
#include <cstdint>
#include <string>
#include <vector>

#include "tb_case.h"
#include "tb_stats.h"

class Vtb_top;

class LedChecks {
public:
    // Reads the leds key of case.json; throws on a bad case
    void load(const Case& c);
    void connect(RegisterPort port) { port_ = port; }

    // Start of record period of a group, from the detector driver
    void line_period(int group, long period, double time_ps);
    // After every evaluation of the model, the first one at time 0 included
    void observe(double now_ps, const Vtb_top& top);
    bool idle() const { return outstanding_ == 0; }

    void report(bool complete, std::vector<std::string>& failures);

private:
    // status_led sampled at one step, after a read of STATUS where the step gives one
    struct Step {
        std::string name;
        long period = -1;      // -1: at_ns is a time from the start of the simulation
        double offset_ns = 0;  // after the end of line period - 1 of group A
        double at_ns = -1;
        long long status = -1;  // STATUS expected under status_mask, -1 for no read
        uint32_t status_mask = 0x3FF;
        uint32_t value = 0, mask = 0xFFFF;

        double due_ps = -1;
        bool waiting = false;   // STATUS read issued, LEDs sampled once it is answered
        bool sample_now = false;
        bool sampled = false;
        int status_reply = -1;
        uint32_t status_read = 0;
        uint32_t leds = 0;
        double sampled_ps = -1;
    };

    // A heartbeat counter loaded close to the toggle of its bit 26, and the LED's next change
    struct Heartbeat {
        std::string name;
        std::string counter;  // hierarchical name below the design's top
        long period = 0;
        double offset_ns = 0;
        uint32_t preload = 0;
        int led = 0;
        double clock_mhz = 0;
        long cycles = 0;  // clock edges from the load to the toggle

        double due_ps = -1;
        bool loaded = false;
        std::string missing;
        uint32_t value_before = 0;
        int level_at_load = -1;
        double loaded_ps = -1, changed_ps = -1;
        int level_after = -1;
    };

    const Case* case_ = nullptr;
    RegisterPort port_;
    long outstanding_ = 0;
    std::vector<Step> steps_;
    std::vector<Heartbeat> heartbeats_;

    void load_counter(Heartbeat& h, double now_ps, const Vtb_top& top);
};
