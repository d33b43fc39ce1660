// Bad input for test=reset_ahb_release: the bridge sends the first transfer after hresetn without
// waiting for the returned view, so with random synchronizer delays the first read gets ERROR.
+define+IRE_BYPASS_RETURNED_RESET
