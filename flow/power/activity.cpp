#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct Variable {
    std::string name;
    uint32_t bit_offset;
    uint32_t width;
    int msb;
    int lsb;
};

struct Scope {
    std::string name;
    Scope* parent = nullptr;
    std::vector<std::unique_ptr<Scope>> children;
    std::vector<Variable> variables;
};

struct Window {
    std::string name;
    uint64_t start = 0;
    uint64_t end = 0;
    std::vector<uint32_t> toggles;
    std::vector<uint64_t> high_time;
    bool done = false;
};

// Verilator writes each signal code as digits of base 94 from '!'.
uint64_t decode(const char* text, size_t length) {
    uint64_t value = 0;
    for (size_t index = length; index-- > 0;) {
        value = value * 94 + static_cast<uint64_t>(text[index] - '!') + (index > 0 ? 1 : 0);
    }
    return value;
}

// VCD STREAM
// The trace is never written to disk. Every change is counted here as it is
// written, and only inside a window.
class ActivityFile final : public VerilatedVcdFile {
public:
    Scope root;
    std::vector<uint8_t> value;
    std::vector<uint64_t> since;
    std::vector<Window> windows;
    int active = -1;
    uint64_t time = 0;
    size_t unknown_codes = 0;

    bool open(const std::string&) override { return true; }
    void close() override {}

    ssize_t write(const char* buffer, ssize_t length) override {
        pending_.append(buffer, static_cast<size_t>(length));
        size_t begin = 0;
        for (;;) {
            const size_t end = pending_.find('\n', begin);
            if (end == std::string::npos) break;
            line(pending_.data() + begin, end - begin);
            begin = end + 1;
        }
        pending_.erase(0, begin);
        return length;
    }

    void startWindow(int index) {
        Window& window = windows[index];
        window.toggles.assign(value.size(), 0);
        window.high_time.assign(value.size(), 0);
        active = index;
    }

    void endWindow() {
        Window& window = windows[active];
        for (size_t bit = 0; bit < value.size(); ++bit) {
            if (value[bit]) window.high_time[bit] += window.end - std::max(since[bit], window.start);
        }
        window.done = true;
        active = -1;
    }

private:
    std::string pending_;
    bool header_ = true;
    Scope* scope_ = &root;
    std::vector<int64_t> code_offset_;
    uint32_t bits_ = 0;

    void line(const char* text, size_t length) {
        while (length && (*text == ' ' || *text == '\t')) {
            ++text;
            --length;
        }
        if (!length) return;
        if (header_) {
            headerLine(std::string(text, length));
            return;
        }
        switch (text[0]) {
        case '#': time = std::strtoull(text + 1, nullptr, 10); break;
        case '0':
        case '1':
        case 'x':
        case 'z': change(text + 1, length - 1, text, 1); break;
        case 'b': {
            const char* space = static_cast<const char*>(memchr(text, ' ', length));
            if (!space) break;
            const size_t digits = static_cast<size_t>(space - text - 1);
            change(space + 1, length - digits - 2, text + 1, digits);
            break;
        }
        default: break;
        }
    }

    void headerLine(const std::string& text) {
        std::istringstream words{text};
        std::string keyword;
        words >> keyword;
        if (keyword == "$scope") {
            std::string kind;
            std::string name;
            words >> kind >> name;
            auto child = std::make_unique<Scope>();
            child->name = name;
            child->parent = scope_;
            scope_->children.push_back(std::move(child));
            scope_ = scope_->children.back().get();
        } else if (keyword == "$upscope") {
            scope_ = scope_->parent;
        } else if (keyword == "$var") {
            std::string kind;
            std::string code;
            std::string name;
            std::string range;
            uint32_t width = 0;
            words >> kind >> width >> code >> name >> range;
            Variable variable{name, 0, width, static_cast<int>(width) - 1, 0};
            if (!range.empty() && range[0] == '[') {
                std::sscanf(range.c_str(), "[%d:%d]", &variable.msb, &variable.lsb);
            }
            const uint64_t key = decode(code.data(), code.size());
            if (key >= code_offset_.size()) code_offset_.resize(key + 1, -1);
            if (code_offset_[key] < 0) {
                code_offset_[key] = bits_;
                bits_ += width;
            }
            variable.bit_offset = static_cast<uint32_t>(code_offset_[key]);
            scope_->variables.push_back(variable);
        } else if (keyword == "$enddefinitions") {
            header_ = false;
            value.assign(bits_, 0);
            since.assign(bits_, 0);
        }
    }

    void change(const char* code, size_t code_length, const char* digits, size_t count) {
        const uint64_t key = decode(code, code_length);
        if (key >= code_offset_.size() || code_offset_[key] < 0) {
            ++unknown_codes;
            return;
        }
        const uint32_t offset = static_cast<uint32_t>(code_offset_[key]);
        // Digits come most significant first and may be fewer than the width.
        for (size_t index = 0; index < count; ++index) {
            const uint32_t bit = offset + static_cast<uint32_t>(count - 1 - index);
            set(bit, digits[index] == '1');
        }
    }

    void set(uint32_t bit, uint8_t level) {
        if (value[bit] == level) return;
        if (active >= 0) {
            Window& window = windows[active];
            if (value[bit]) window.high_time[bit] += time - std::max(since[bit], window.start);
            ++window.toggles[bit];
        }
        value[bit] = level;
        since[bit] = time;
    }
};

// SAIF OUTPUT
// The reader takes '.' and '$' as they stand, so only brackets, the divider and
// the file's own delimiters are escaped.
std::string escaped(const std::string& name) {
    std::string text;
    for (const char character : name) {
        if (std::strchr("[]/\\() ", character)) text += '\\';
        text += character;
    }
    return text;
}

void writeScope(std::ofstream& out, const Scope& scope, const Window& window, int depth) {
    const std::string indent(depth, ' ');
    const uint64_t duration = window.end - window.start;
    out << indent << "(INSTANCE " << escaped(scope.name) << "\n";
    if (!scope.variables.empty()) {
        out << indent << " (NET\n";
        for (const Variable& variable : scope.variables) {
            for (uint32_t index = 0; index < variable.width; ++index) {
                const uint32_t bit = variable.bit_offset + index;
                std::string name = escaped(variable.name);
                if (variable.width > 1) {
                    const int number = variable.msb >= variable.lsb ? variable.lsb + static_cast<int>(index)
                                                                    : variable.lsb - static_cast<int>(index);
                    name += "\\[" + std::to_string(number) + "\\]";
                }
                const uint64_t high = window.high_time[bit];
                out << indent << "  (" << name << " (T0 " << duration - high << ") (T1 " << high
                    << ") (TX 0) (TC " << window.toggles[bit] << "))\n";
            }
        }
        out << indent << " )\n";
    }
    for (const auto& child : scope.children) writeScope(out, *child, window, depth + 1);
    out << indent << ")\n";
}

bool writeSaif(const std::string& path, const Scope& root, const std::vector<std::string>& scope_path,
               const Window& window) {
    const Scope* scope = &root;
    for (const std::string& name : scope_path) {
        const Scope* next = nullptr;
        for (const auto& child : scope->children) {
            if (child->name == name) next = child.get();
        }
        if (!next) return false;
        scope = next;
    }
    std::ofstream out{path};
    out << "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(PROGRAM_NAME \"Verilator\")\n"
        << "(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION " << window.end - window.start << ")\n";
    // Parent scopes are written without nets, so that the reader's scope option can name them.
    for (size_t level = 1; level + 1 < scope_path.size(); ++level) {
        out << std::string(level - 1, ' ') << "(INSTANCE " << escaped(scope_path[level]) << "\n";
    }
    writeScope(out, *scope, window, static_cast<int>(scope_path.size()) - 2);
    for (size_t level = scope_path.size() - 1; level-- > 1;) out << std::string(level - 1, ' ') << ")\n";
    out << ")\n";
    return static_cast<bool>(out);
}

bool parseWindow(VerilatedContext& context, const std::string& name, Window& window) {
    const std::string match = context.commandArgsPlusMatch((name + "_window=").c_str());
    window.name = name;
    double start_ns = 0;
    double end_ns = 0;
    if (match.empty() || std::sscanf(match.c_str() + name.size() + 9, "%lf:%lf", &start_ns, &end_ns) != 2
        || end_ns <= start_ns) {
        return false;
    }
    window.start = static_cast<uint64_t>(start_ns * 1000.0 + 0.5);
    window.end = static_cast<uint64_t>(end_ns * 1000.0 + 0.5);
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // WINDOWS
    ActivityFile activity;
    activity.windows.resize(2);
    if (!parseWindow(*context, "load", activity.windows[0]) || !parseWindow(*context, "idle", activity.windows[1])) {
        std::fprintf(stderr, "ACTIVITY ERROR +load_window=START:END and +idle_window=START:END (ns) are needed\n");
        return 2;
    }
    const std::string directory_match = context->commandArgsPlusMatch("activity_dir=");
    const std::string directory = directory_match.empty() ? "." : directory_match.substr(14);

    auto bench = std::make_unique<Vbench>(context.get());
    VerilatedVcdC trace{&activity};
    bench->trace(&trace, 99);
    trace.open("activity");

    // The windows may come in either order but must not overlap.
    std::vector<int> order{0, 1};
    if (activity.windows[1].start < activity.windows[0].start) std::swap(order[0], order[1]);
    if (activity.windows[order[0]].end > activity.windows[order[1]].start) {
        std::fprintf(stderr, "ACTIVITY ERROR the windows overlap\n");
        return 2;
    }
    size_t next = 0;

    // SIMULATION
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (activity.active >= 0 && now >= activity.windows[activity.active].end) {
            trace.flush();
            activity.endWindow();
        }
        const bool pending = bench->eventsPending();
        const uint64_t following = pending ? bench->nextTimeSlot() : now;
        if (activity.active >= 0) {
            trace.dump(now);
        } else if (next < order.size() && following >= activity.windows[order[next]].start) {
            // Catch up on every value before the window opens; these changes are not counted.
            trace.dump(now);
            trace.flush();
            activity.startWindow(order[next]);
            ++next;
        }
        if (!pending) break;
        context->time(following);
    }
    if (activity.active >= 0 && context->time() >= activity.windows[activity.active].end) {
        trace.flush();
        activity.endWindow();
    }
    trace.close();
    bench->final();

    // SAIF FILES
    const std::string scope_match = context->commandArgsPlusMatch("activity_scope=");
    const std::string scope_text = scope_match.empty() ? "TOP/dpd_top_tb/dut" : scope_match.substr(16);
    std::vector<std::string> scope_path;
    std::stringstream parts{scope_text};
    for (std::string part; std::getline(parts, part, '/');) scope_path.push_back(part);

    int status = 0;
    for (const Window& window : activity.windows) {
        if (!window.done) {
            std::fprintf(stderr, "ACTIVITY ERROR the run ended before the %s window closed\n", window.name.c_str());
            status = 2;
            continue;
        }
        const std::string path = directory + "/" + window.name + ".saif";
        if (!writeSaif(path, activity.root, scope_path, window)) {
            std::fprintf(stderr, "ACTIVITY ERROR %s not written (scope %s)\n", path.c_str(), scope_text.c_str());
            status = 2;
            continue;
        }
        std::printf("ACTIVITY %s window %llu to %llu ps, %zu signal bits, %s\n", window.name.c_str(),
                    static_cast<unsigned long long>(window.start), static_cast<unsigned long long>(window.end),
                    activity.value.size(), path.c_str());
    }
    if (activity.unknown_codes) {
        std::fprintf(stderr, "ACTIVITY ERROR %zu changes of undeclared signals\n", activity.unknown_codes);
        status = 2;
    }
    return status;
}
