#include <stdio.h>
#include <string.h>

#include "dcs_model.h"

#define WIDTH 8
#define HEIGHT 2

static int8_t right[HEIGHT][WIDTH][DCS_CHANNELS];
static int8_t left[HEIGHT][WIDTH][DCS_CHANNELS];
static int failures;

static struct dcs_frame frame_with_shift(int shift)
{
    struct dcs_frame frame = {WIDTH, HEIGHT, shift, WIDTH, &right[0][0][0], &left[0][0][0]};
    return frame;
}

static struct dcs_pixel pixel_at(int disparity, int offset_x, int offset_y)
{
    struct dcs_pixel pixel;
    memset(&pixel, 0, sizeof pixel);
    pixel.disparity = (int16_t)disparity;
    pixel.offset_x[0] = (int8_t)offset_x;
    pixel.offset_y[0] = (int8_t)offset_y;
    return pixel;
}

static void expect(const char *name, uint64_t actual, uint64_t expected)
{
    if (actual != expected) {
        printf("FAIL %s: got %016llx, expected %016llx\n", name, (unsigned long long)actual,
               (unsigned long long)expected);
        failures++;
    }
}

static void clear(void)
{
    memset(right, 0, sizeof right);
    memset(left, 0, sizeof left);
}

int main(void)
{
    struct dcs_frame frame;
    struct dcs_pixel pixel;

    /* HALF-PIXEL TIES AND SATURATION */
    clear();
    right[0][2][0] = 1;                      /* h0 = 8, v = 128, s = 1 */
    right[0][2][4] = -1;                     /* v = -128, s = 0 */
    right[0][2][8] = 100;                    /* h0 = 800 - 800 = 0 */
    right[0][3][8] = -100;
    for (int i = 12; i < 16; i++) {
        right[0][2][i] = -128;               /* s = floor(-127.5) = -128 */
        right[0][3][i] = -128;
        left[0][2][i] = -128;                /* S = 65536 */
    }
    left[0][2][0] = 1;
    left[0][2][4] = 1;
    left[0][2][8] = 5;
    frame = frame_with_shift(0);
    pixel = pixel_at(0, 8, 0);
    expect("ties and saturation", dcs_point(&frame, 2, 0, &pixel, 0), 0x000000007f000001ull);

    /* GROUP ROUNDING, SHIFT 1 */
    clear();
    right[0][0][0] = 3;                      /* (3 + 1) >> 1 = 2 */
    right[0][0][4] = -3;                     /* (-3 + 1) >> 1 = -1 */
    right[0][0][8] = -1;                     /* (-1 + 1) >> 1 = 0 */
    right[0][0][12] = 1;                     /* (1 + 1) >> 1 = 1 */
    right[0][0][16] = 5;                     /* (10 + 1) >> 1 = 5 */
    right[0][0][17] = 5;
    for (int i = 20; i < 24; i++) {
        right[0][0][i] = 127;                /* S = -65024, saturates low */
        left[0][0][i] = -128;
    }
    right[0][0][24] = 127;                   /* S = 16129, saturates high */
    left[0][0][24] = 127;
    left[0][0][0] = 1;
    left[0][0][4] = 1;
    left[0][0][8] = 1;
    left[0][0][12] = 1;
    left[0][0][16] = 1;
    left[0][0][17] = 1;
    frame = frame_with_shift(1);
    pixel = pixel_at(0, 0, 0);
    expect("group rounding", dcs_point(&frame, 0, 0, &pixel, 0), 0x007f80050100ff02ull);

    /* SHIFT 15 */
    clear();
    for (int i = 0; i < 4; i++) {
        right[0][0][i] = -128;               /* S = 65536, (65536 + 16384) >> 15 = 2 */
        left[0][0][i] = -128;
    }
    right[0][0][4] = -128;                   /* S = 16384, rounds up to 1 */
    left[0][0][4] = -128;
    right[0][0][8] = 127;                    /* S = 16383 - 127 + 127 = 16383, rounds to 0 */
    left[0][0][8] = 127;
    right[0][0][9] = 127;
    left[0][0][9] = 2;
    frame = frame_with_shift(15);
    pixel = pixel_at(0, 0, 0);
    expect("shift 15", dcs_point(&frame, 0, 0, &pixel, 0), 0x0000000000000102ull);

    /* NEGATIVE DISPARITY */
    clear();
    right[0][3][0] = 50;
    right[0][4][0] = 7;                      /* 0xfff0 is -1.0, so x = 3 reads column 4 */
    left[0][3][0] = 1;
    frame = frame_with_shift(0);
    pixel = pixel_at(-16, 0, 0);
    expect("disparity -1.0", dcs_point(&frame, 3, 0, &pixel, 0), 0x0000000000000007ull);

    /* CORNERS OUT OF FRAME */
    clear();
    right[0][0][0] = 20;                     /* column -1 reads zero: h0 = 160, v = 2560, s = 10 */
    left[0][0][0] = 1;
    frame = frame_with_shift(0);
    pixel = pixel_at(8, 0, 0);
    expect("column -1", dcs_point(&frame, 0, 0, &pixel, 0), 0x000000000000000aull);
    pixel = pixel_at(0, 0, -8);              /* row -1 reads zero */
    expect("row -1", dcs_point(&frame, 0, 0, &pixel, 0), 0x000000000000000aull);
    left[1][7][0] = 1;
    right[1][7][0] = 20;
    pixel = pixel_at(-8, 0, 8);              /* column 8 and row 2 read zero: v = 20 * 8 * 8 */
    expect("column W and row H", dcs_point(&frame, 7, 1, &pixel, 0), 0x0000000000000005ull);

    /* VERTICAL CLAMP */
    clear();
    right[1][0][0] = 16;                     /* oy 31 clamps to 15: v = 256 * 15, s = 15 */
    left[0][0][0] = 1;
    left[1][0][0] = 1;
    frame = frame_with_shift(0);
    pixel = pixel_at(0, 0, 31);
    expect("clamp high", dcs_point(&frame, 0, 0, &pixel, 0), 0x000000000000000full);
    right[0][0][0] = 9;                      /* oy -32 clamps to -16: reads row 0 exactly */
    pixel = pixel_at(0, 0, -32);
    expect("clamp low", dcs_point(&frame, 0, 1, &pixel, 0), 0x0000000000000009ull);

    /* BILINEAR WEIGHTS */
    clear();
    right[0][1][0] = 10;                     /* fx = 5, fy = 3: h0 = 10, h1 = 530, v = 1720, s = 7 */
    right[0][2][0] = -20;
    right[1][1][0] = 30;
    right[1][2][0] = 40;
    left[0][1][0] = 3;                       /* S = 21, (21 + 2) >> 2 = 5 */
    frame = frame_with_shift(2);
    pixel = pixel_at(-5, 0, 3);
    expect("bilinear", dcs_point(&frame, 1, 0, &pixel, 0), 0x0000000000000005ull);

    /* BEAT PACKING */
    pixel = pixel_at(-16, -128, -32);
    pixel.offset_x[7] = 127;
    pixel.offset_y[7] = 31;
    struct dcs_word128 word = dcs_pack_pixel(&pixel);
    expect("pack low", word.low, 0x000000000080fff0ull);
    expect("pack high", word.high, 0x7c00000000207f00ull);
    struct dcs_pixel back = dcs_unpack_pixel(word);
    expect("unpack", memcmp(&back, &pixel, sizeof pixel) != 0, 0);
    word = dcs_pack_config(256, 1023, 15);
    expect("config", word.low, 0x0000000f03ff0100ull);

    if (failures) {
        printf("model self-test: %d failures\n", failures);
        return 1;
    }
    printf("model self-test: pass\n");
    return 0;
}
