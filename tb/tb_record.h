// Pin recording of a case for the four-state replay in Icarus (tb/four_state)
#pragma once
#include <cstdint>
#include <cstdio>
#include <string>

#include "Vtb_top.h"

// Two files: every change of the board's inputs to the design, and every change of the link and
// PHY outputs, each line "<time in fs> <hex>". The inputs include the SDRAM's data bus as the
// FPGA pins see it, so the replay needs no SDRAM model.
class PinRecorder {
public:
    bool on() const { return inputs_ != nullptr; }

    // Returns an error text, empty when the files are open
    std::string open(const std::string& stem, int precision) {
        if (precision < -15) return "time precision 1e" + std::to_string(precision) + " s is finer than 1 fs";
        fs_per_tick_ = 1;
        for (int p = precision; p > -15; p--) fs_per_tick_ *= 10;
        inputs_ = std::fopen((stem + ".inputs").c_str(), "w");
        outputs_ = std::fopen((stem + ".outputs").c_str(), "w");
        if (!inputs_ || !outputs_) return "cannot write " + stem + ".inputs and .outputs";
        std::fprintf(inputs_, "# fs osc rst_n trigger det_clk[2] det_frame[2] det_data[16] rxc rx_ctl rxd[4] dq_drive dq[16]\n");
        std::fprintf(outputs_, "# fs link_clk[2] link_frame[2] link_data[12] txc tx_ctl txd[4] phy_reset_n\n");
        return "";
    }

    // Before an evaluation, with the inputs that the C++ side has set. A second evaluation at one
    // time step takes inputs changed after the design's edges of that step, so they are written
    // 1 fs later to keep that order in the replay.
    void before(uint64_t ticks, const Vtb_top& top) {
        stamp_ = ticks * fs_per_tick_ + (evaluated_ && ticks == last_ticks_ ? 1 : 0);
        note_inputs(top);
    }

    // After it, for the SDRAM data that the model drives and for the outputs
    void after(uint64_t ticks, const Vtb_top& top) {
        note_inputs(top);
        evaluated_ = true;
        last_ticks_ = ticks;
        uint64_t o = (uint64_t)top.link_clk | (uint64_t)top.link_frame << 2 | (uint64_t)top.link_data << 4 |
                     (uint64_t)top.eth_txc << 16 | (uint64_t)top.eth_tx_ctl << 17 | (uint64_t)top.eth_txd << 18 |
                     (uint64_t)top.phy_reset_n << 22;
        // The clocks alone do not make a line, they are compared with every other change
        const uint64_t clocks = 0x3 | 1ull << 16;
        if (!outputs_written_ || ((o ^ last_outputs_) & ~clocks)) {
            std::fprintf(outputs_, "%llu %06llx\n", (unsigned long long)(ticks * fs_per_tick_), (unsigned long long)o);
            output_lines++;
            outputs_written_ = true;
        }
        last_outputs_ = o;
    }

    void close() {
        if (inputs_) std::fclose(inputs_);
        if (outputs_) std::fclose(outputs_);
        inputs_ = outputs_ = nullptr;
    }

    long input_lines = 0, output_lines = 0;

private:
    FILE* inputs_ = nullptr;
    FILE* outputs_ = nullptr;
    uint64_t fs_per_tick_ = 1;
    uint64_t last_inputs_ = 0, last_outputs_ = 0;
    bool inputs_written_ = false, outputs_written_ = false;
    bool evaluated_ = false;
    uint64_t last_ticks_ = 0, stamp_ = 0;

    void note_inputs(const Vtb_top& top) {
        uint64_t i = (uint64_t)top.osc_clk | (uint64_t)top.ext_rst_n << 1 | (uint64_t)top.trigger << 2 |
                     (uint64_t)top.det_clk << 3 | (uint64_t)top.det_frame << 5 | (uint64_t)top.det_data << 7 |
                     (uint64_t)top.eth_rxc << 23 | (uint64_t)top.eth_rx_ctl << 24 | (uint64_t)top.eth_rxd << 25 |
                     (uint64_t)top.board_dq_drive << 29 | (uint64_t)top.board_dq << 30;
        if (inputs_written_ && i == last_inputs_) return;
        std::fprintf(inputs_, "%llu %012llx\n", (unsigned long long)stamp_, (unsigned long long)i);
        input_lines++;
        inputs_written_ = true;
        last_inputs_ = i;
    }
};
