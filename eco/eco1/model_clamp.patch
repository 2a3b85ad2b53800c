--- a/model/dcs_model.c
+++ b/model/dcs_model.c
@@ -54,7 +54,8 @@
         int32_t sum = 0;
         for (int i = 4 * g; i < 4 * g + 4; i++)
             sum += sample[i] * feature(frame, frame->left, x, y, i);
-        int32_t result = clamp(shift_right(sum + rounding, frame->shift), -128, 127);
+        /* -128 saturates to -127 as well, so that every result has an INT8 negation. */
+        int32_t result = clamp(shift_right(sum + rounding, frame->shift), -127, 127);
         beat |= (uint64_t)(uint8_t)result << (8 * g);
     }
     return beat;
--- a/model/dcs_selftest.c
+++ b/model/dcs_selftest.c
@@ -73,11 +73,13 @@
     right[0][0][16] = 5;                     /* (10 + 1) >> 1 = 5 */
     right[0][0][17] = 5;
     for (int i = 20; i < 24; i++) {
-        right[0][0][i] = 127;                /* S = -65024, saturates low */
+        right[0][0][i] = 127;                /* S = -65024, saturates low to -127 */
         left[0][0][i] = -128;
     }
     right[0][0][24] = 127;                   /* S = 16129, saturates high */
     left[0][0][24] = 127;
+    right[0][0][28] = -16;                   /* S = -256, (-256 + 1) >> 1 = -128, leaves as -127 */
+    left[0][0][28] = 16;
     left[0][0][0] = 1;
     left[0][0][4] = 1;
     left[0][0][8] = 1;
@@ -86,7 +88,7 @@
     left[0][0][17] = 1;
     frame = frame_with_shift(1);
     pixel = pixel_at(0, 0, 0);
-    expect("group rounding", dcs_point(&frame, 0, 0, &pixel, 0), 0x007f80050100ff02ull);
+    expect("group rounding", dcs_point(&frame, 0, 0, &pixel, 0), 0x817f81050100ff02ull);
 
     /* SHIFT 15 */
     clear();
