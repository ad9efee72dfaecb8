// ------------------------------------------------------------------
// inv_tb.cpp - Verilator harness of the inversion engine
// ------------------------------------------------------------------
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "Vinv.h"
#include "verilated.h"

// ------------------------------------------------------------------
// Vector file
// ------------------------------------------------------------------

struct Refresh {
  int log2n;
  int shift;
  int lambda;
  long reset_at;
  std::vector<std::vector<uint32_t>> words;
};

static std::vector<uint32_t> parse_word(const char *hex) {
  std::vector<uint32_t> word(20, 0);
  for (int w = 0; w < 20; w++) {
    char chunk[9];
    std::memcpy(chunk, hex + 8 * (19 - w), 8);
    chunk[8] = 0;
    word[w] = (uint32_t)std::strtoul(chunk, nullptr, 16);
  }
  return word;
}

static bool read_vectors(const char *path, std::vector<Refresh> &refreshes) {
  FILE *file = std::fopen(path, "r");
  if (!file) {
    return false;
  }
  int count = 0;
  if (std::fscanf(file, "%d", &count) != 1) {
    return false;
  }
  char hex[256];
  for (int n = 0; n < count; n++) {
    Refresh refresh;
    if (std::fscanf(file, "%d %d %d %ld", &refresh.log2n, &refresh.shift, &refresh.lambda,
                    &refresh.reset_at) != 4) {
      return false;
    }
    for (int k = 0; k < 256; k++) {
      if (std::fscanf(file, "%200s", hex) != 1 || std::strlen(hex) != 160) {
        return false;
      }
      refresh.words.push_back(parse_word(hex));
    }
    refreshes.push_back(refresh);
  }
  std::fclose(file);
  return true;
}

// ------------------------------------------------------------------
// Clock and pilot store model
// ------------------------------------------------------------------

static Vinv *top;
static std::mt19937 noise(1);
static const std::vector<std::vector<uint32_t>> *memory;
static long cycle = 0;

static void tick() {
  bool read = top->inv_rd_en;
  int address = top->inv_rd_addr;
  top->clk = 1;
  top->eval();
  // The macro output is valid only in the cycle after a read.
  for (int w = 0; w < 20; w++) {
    top->pst_rd_data[w] = read ? (*memory)[address][w] : (uint32_t)noise();
  }
  top->eval();
  top->clk = 0;
  top->eval();
  cycle++;
}

static std::string row_hex() {
  char text[40];
  std::string out;
  for (int w = 3; w >= 0; w--) {
    uint32_t value = top->coef_wr_data[w];
    if (w == 3) {
      std::snprintf(text, sizeof text, "%04x", value & 0xFFFF);
    } else {
      std::snprintf(text, sizeof text, "%08x", value);
    }
    out += text;
  }
  return out;
}

// ------------------------------------------------------------------
// Main
// ------------------------------------------------------------------

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 3) {
    std::fprintf(stderr, "usage: inv_tb VECTORS RESULTS\n");
    return 2;
  }
  std::vector<Refresh> refreshes;
  if (!read_vectors(argv[1], refreshes)) {
    std::fprintf(stderr, "cannot read %s\n", argv[1]);
    return 2;
  }
  FILE *out = std::fopen(argv[2], "w");
  if (!out) {
    return 2;
  }

  top = new Vinv;
  memory = &refreshes[0].words;
  int errors = 0;

  // reset
  top->clk = 0;
  top->rst_n = 0;
  top->scan_en = 0;
  top->refresh_start = 0;
  top->eval();
  for (int n = 0; n < 40; n++) {
    tick();
  }
  top->rst_n = 1;
  tick();

  for (size_t index = 0; index < refreshes.size(); index++) {
    const Refresh &refresh = refreshes[index];
    memory = &refresh.words;
    if (top->refresh_busy) {
      std::fprintf(out, "E %zu busy before start\n", index);
      errors++;
    }

    // start
    top->cal_log2n = refresh.log2n;
    top->cal_shift = refresh.shift;
    top->cal_lambda = refresh.lambda;
    top->refresh_start = 1;
    long start = cycle;
    tick();
    top->refresh_start = 0;

    int expected = 0;
    bool finished = false;
    bool aborted = false;
    while (!finished) {
      tick();
      long elapsed = cycle - start;
      if (refresh.reset_at > 0 && elapsed == refresh.reset_at) {
        // main reset of minimum length in mid-refresh
        top->rst_n = 0;
        for (int n = 0; n < 35; n++) {
          tick();
          if (top->coef_wr_en || top->inv_rd_en) {
            std::fprintf(out, "E %zu activity during reset\n", index);
            errors++;
          }
        }
        top->rst_n = 1;
        for (int n = 0; n < 600; n++) {
          tick();
          if (top->coef_wr_en || top->refresh_busy || top->inv_rd_en || top->coef_sat) {
            std::fprintf(out, "E %zu activity after reset\n", index);
            errors++;
            break;
          }
        }
        std::fprintf(out, "A %zu %d\n", index, expected);
        aborted = true;
        break;
      }
      if (!top->refresh_busy) {
        std::fprintf(out, "E %zu busy low at cycle %ld\n", index, elapsed);
        errors++;
        break;
      }
      if (top->coef_wr_en) {
        int subband = top->coef_wr_addr;
        int row = top->coef_wr_row;
        if (subband * 4 + row != expected) {
          std::fprintf(out, "E %zu write order %d.%d\n", index, subband, row);
          errors++;
        }
        bool last = top->coef_wr_last;
        if (last != (expected == 1023)) {
          std::fprintf(out, "E %zu last flag at %d.%d\n", index, subband, row);
          errors++;
        }
        std::fprintf(out, "W %zu %d %d %s\n", index, subband, row, row_hex().c_str());
        expected++;
        if (last) {
          std::fprintf(out, "D %zu %ld\n", index, elapsed);
          finished = true;
        }
      }
      if (top->coef_sat) {
        std::fprintf(out, "S %zu %d\n", index, (expected - 1) / 4);
      }
      if (!top->coef_wr_en && top->coef_wr_last) {
        std::fprintf(out, "E %zu last without write\n", index);
        errors++;
      }
      if (elapsed > 200000) {
        std::fprintf(out, "E %zu timeout\n", index);
        errors++;
        break;
      }
    }
    if (!aborted) {
      tick();
      if (top->refresh_busy) {
        std::fprintf(out, "E %zu busy after last write\n", index);
        errors++;
      }
      for (int n = 0; n < 20; n++) {
        tick();
      }
    }
  }

  std::fprintf(out, "END %d\n", errors);
  std::fclose(out);
  top->final();
  delete top;
  return 0;
}
