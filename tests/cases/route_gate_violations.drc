violation type: Metal Spacing
	srcs: inst:u_storage.g_group\[1\].g_copy\[1\].u_row_store.u_macro inst:u_storage.g_group\[1\].g_lane\[0\].u_bank.u_odd.u_macro
	bbox = (131.5880, 62.6400) - (131.5980, 74.0400) on Layer M1
violation type: Metal Spacing
	srcs: inst:u_storage.g_group\[1\].g_copy\[1\].u_row_store.u_macro inst:u_storage.g_group\[1\].g_lane\[0\].u_bank.u_odd.u_macro
	bbox = (131.5880, 62.6400) - (131.5980, 74.0400) on Layer M2
violation type: Metal Spacing
	srcs: inst:u_storage.g_group\[1\].g_copy\[1\].u_row_store.u_macro inst:u_storage.g_group\[1\].g_lane\[0\].u_bank.u_odd.u_macro
	bbox = (131.5880, 62.6400) - (131.5980, 74.0400) on Layer M3
violation type: Metal Spacing
	srcs: inst:u_storage.g_group\[1\].g_copy\[1\].u_row_store.u_macro inst:u_storage.g_group\[1\].g_lane\[0\].u_bank.u_even.u_macro
	bbox = (131.5880, 74.5200) - (131.5980, 90.6400) on Layer M1
violation type: Metal Spacing
	srcs: inst:u_storage.g_group\[1\].g_copy\[1\].u_row_store.u_macro inst:u_storage.g_group\[1\].g_lane\[0\].u_bank.u_even.u_macro
	bbox = (131.5880, 74.5200) - (131.5980, 90.6400) on Layer M2
violation type: Metal Spacing
	srcs: inst:u_storage.g_group\[1\].g_copy\[1\].u_row_store.u_macro inst:u_storage.g_group\[1\].g_lane\[0\].u_bank.u_even.u_macro
	bbox = (131.5880, 74.5200) - (131.5980, 90.6400) on Layer M3
