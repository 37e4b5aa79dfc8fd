diff -ruN da/doc/interface.rst db/doc/interface.rst
--- da/doc/interface.rst	2026-12-21 10:44:42.290871522 +0000
+++ db/doc/interface.rst	2026-12-21 10:44:42.530983196 +0000
@@ -257,9 +257,9 @@
      - 7:0 Y0, signed
    * - 0x0028
      - GLINT_THRESHOLD
-     - reserved
-     - 0
-     - reads 0 in the base revision
+     - RW, set
+     - 255
+     - 7:0 pixel value above which a pixel masks the gradients of its 3x3 windows
    * - 0x002C
      - EYE_BIAS
      - reserved
@@ -386,7 +386,7 @@
 Configuration set
 ~~~~~~~~~~~~~~~~~
 
-BUDGET_INGEST, BUDGET_FACE, BUDGET_EYE, GAZE_X and GAZE_Y form the configuration set.
+BUDGET_INGEST, BUDGET_FACE, BUDGET_EYE, GAZE_X, GAZE_Y and GLINT_THRESHOLD form the configuration set.
 Writing COMMIT sends the written set to the core, which keeps it as the committed set.
 Each analysis loads the committed set at its start, so a half-written set is never used and a set committed during an analysis applies from the next one.
 While a commit is in flight (STATUS bit 3), accesses to COMMIT and to the set's registers wait with hreadyout low until it completes.
