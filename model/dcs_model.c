#include "dcs_model.h"

static int32_t shift_right(int32_t value, int amount)
{
    if (value >= 0)
        return value >> amount;
    return ~((~value) >> amount);
}

static int32_t clamp(int32_t value, int32_t low, int32_t high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

static int feature(const struct dcs_frame *frame, const int8_t *image, int column, int row, int channel)
{
    if (column < 0 || column >= frame->width || row < 0 || row >= frame->height)
        return 0;
    return image[((long)row * frame->row_stride + column) * DCS_CHANNELS + channel];
}

uint64_t dcs_point(const struct dcs_frame *frame, int x, int y, const struct dcs_pixel *pixel, int point)
{
    /* SAMPLE POSITION */
    int32_t column_position = 16 * x - pixel->disparity + pixel->offset_x[point];
    int32_t x0 = shift_right(column_position, 4);
    int32_t fx = column_position & 15;
    int32_t row_offset = clamp(pixel->offset_y[point], -16, 15);
    int32_t row_position = 16 * y + row_offset;
    int32_t y0 = shift_right(row_position, 4);
    int32_t fy = row_position & 15;

    /* INTERPOLATION */
    int32_t sample[DCS_CHANNELS];
    for (int i = 0; i < DCS_CHANNELS; i++) {
        int32_t a = feature(frame, frame->right, x0, y0, i);
        int32_t b = feature(frame, frame->right, x0 + 1, y0, i);
        int32_t c = feature(frame, frame->right, x0, y0 + 1, i);
        int32_t e = feature(frame, frame->right, x0 + 1, y0 + 1, i);
        int32_t h0 = a * (16 - fx) + b * fx;
        int32_t h1 = c * (16 - fx) + e * fx;
        int32_t v = h0 * (16 - fy) + h1 * fy;
        sample[i] = shift_right(v + 128, 8);
    }

    /* GROUP CORRELATIONS */
    int32_t rounding = frame->shift > 0 ? 1 << (frame->shift - 1) : 0;
    uint64_t beat = 0;
    for (int g = 0; g < DCS_GROUPS; g++) {
        int32_t sum = 0;
        for (int i = 4 * g; i < 4 * g + 4; i++)
            sum += sample[i] * feature(frame, frame->left, x, y, i);
        int32_t result = clamp(shift_right(sum + rounding, frame->shift), -128, 127);
        beat |= (uint64_t)(uint8_t)result << (8 * g);
    }
    return beat;
}

static void put_bits(struct dcs_word128 *word, int position, int width, uint64_t value)
{
    for (int i = 0; i < width; i++) {
        uint64_t bit = (value >> i) & 1;
        int at = position + i;
        if (at < 64)
            word->low |= bit << at;
        else
            word->high |= bit << (at - 64);
    }
}

static uint64_t get_bits(struct dcs_word128 word, int position, int width)
{
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
        int at = position + i;
        uint64_t bit = at < 64 ? (word.low >> at) & 1 : (word.high >> (at - 64)) & 1;
        value |= bit << i;
    }
    return value;
}

static int32_t sign_extend(uint64_t value, int width)
{
    uint64_t sign = 1ull << (width - 1);
    return (int32_t)((value ^ sign) - sign);
}

struct dcs_word128 dcs_pack_pixel(const struct dcs_pixel *pixel)
{
    struct dcs_word128 word = {0, 0};
    put_bits(&word, 0, 16, (uint16_t)pixel->disparity);
    for (int k = 0; k < DCS_POINTS; k++) {
        put_bits(&word, 16 + 8 * k, 8, (uint8_t)pixel->offset_x[k]);
        put_bits(&word, 80 + 6 * k, 6, (uint8_t)pixel->offset_y[k] & 63);
    }
    return word;
}

struct dcs_pixel dcs_unpack_pixel(struct dcs_word128 word)
{
    struct dcs_pixel pixel;
    pixel.disparity = (int16_t)sign_extend(get_bits(word, 0, 16), 16);
    for (int k = 0; k < DCS_POINTS; k++) {
        pixel.offset_x[k] = (int8_t)sign_extend(get_bits(word, 16 + 8 * k, 8), 8);
        pixel.offset_y[k] = (int8_t)sign_extend(get_bits(word, 80 + 6 * k, 6), 6);
    }
    return pixel;
}

struct dcs_word128 dcs_pack_config(int width, int height, int shift)
{
    struct dcs_word128 word = {0, 0};
    put_bits(&word, 0, 9, (uint64_t)width);
    put_bits(&word, 16, 10, (uint64_t)height);
    put_bits(&word, 32, 4, (uint64_t)shift);
    return word;
}
