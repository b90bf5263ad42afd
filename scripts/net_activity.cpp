#include "svdpi.h"
#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

struct Window {
    double from;
    double to;
};

// 64 nets. A value counts only once time has moved on, so that steps within one instant make no transition.
struct Word {
    bool seen = false;
    uint64_t settled = 0;
    uint64_t latest = 0;
    double time = 0.0;
    double since[64] = {};
    std::vector<double> toggles;
    std::vector<double> high;
};

struct Instance {
    std::string path;
    int module = 0;
    std::vector<Word> words;
};

std::vector<Window> windows;
std::unordered_map<svScope, Instance> instances;

std::string plusarg(const char* name) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = Verilated::commandArgsPlusMatch(prefix.c_str());
    return found.empty() ? found : found.substr(prefix.size() + 1);
}

double now_ns() {
    return Verilated::time() * std::pow(10.0, 9 + Verilated::timeprecision());
}

double overlap(double start, double end, const Window& window) {
    return std::max(0.0, std::min(end, window.to) - std::max(start, window.from));
}

void settle(Word& word) {
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        for (size_t index = 0; index < windows.size(); ++index) {
            if (word.settled >> bit & 1) word.high[index * 64 + bit] += overlap(word.since[bit], word.time, windows[index]);
            if (word.time > windows[index].from && word.time <= windows[index].to) word.toggles[index * 64 + bit] += 1;
        }
        word.since[bit] = word.time;
    }
    word.settled = word.latest;
}

void read_windows() {
    std::string text = plusarg("activity_windows");
    while (!text.empty()) {
        const size_t comma = text.find(',');
        const std::string item = text.substr(0, comma);
        const size_t colon = item.find(':');
        if (colon == std::string::npos) break;
        windows.push_back({std::atof(item.substr(0, colon).c_str()), std::atof(item.substr(colon + 1).c_str())});
        text = comma == std::string::npos ? "" : text.substr(comma + 1);
    }
}

}  // namespace

extern "C" void net_activity_sample(int module, int index, unsigned long long value) {
    if (windows.empty()) {
        read_windows();
        if (windows.empty()) return;
    }
    const svScope scope = svGetScope();
    auto found = instances.find(scope);
    if (found == instances.end()) {
        Instance instance;
        instance.path = svGetNameFromScope(scope);
        if (instance.path.rfind("TOP.", 0) == 0) instance.path = instance.path.substr(4);
        instance.module = module;
        found = instances.emplace(scope, instance).first;
    }
    Instance& instance = found->second;
    if (static_cast<size_t>(index) >= instance.words.size()) instance.words.resize(index + 1);
    Word& word = instance.words[index];
    const double time = now_ns();
    if (!word.seen) {
        word.seen = true;
        word.settled = word.latest = value;
        word.time = time;
        for (double& since : word.since) since = time;
        word.toggles.assign(windows.size() * 64, 0.0);
        word.high.assign(windows.size() * 64, 0.0);
        return;
    }
    if (time != word.time) settle(word);
    word.latest = value;
    word.time = time;
}

extern "C" void net_activity_finish() {
    const std::string path = plusarg("activity_counts");
    if (path.empty() || windows.empty()) return;
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) return;
    std::fprintf(file, "END %.3f\n", now_ns());
    for (auto& [scope, instance] : instances) {
        for (size_t index = 0; index < instance.words.size(); ++index) {
            Word& word = instance.words[index];
            if (!word.seen) continue;
            settle(word);
            for (int bit = 0; bit < 64; ++bit) {
                std::fprintf(file, "%s %d %zu %d", instance.path.c_str(), instance.module, index, bit);
                for (size_t window = 0; window < windows.size(); ++window) {
                    double high = word.high[window * 64 + bit];
                    if (word.settled >> bit & 1) high += overlap(word.since[bit], windows[window].to, windows[window]);
                    std::fprintf(file, " %.0f %.6f", word.toggles[window * 64 + bit], high);
                }
                std::fprintf(file, "\n");
            }
        }
    }
    std::fclose(file);
}
