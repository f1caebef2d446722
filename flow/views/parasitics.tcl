# Extracted parasitics

set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_DATABASE)

# Extract with the kit's rules
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

# Write the same extraction for every corner. The kit has one set of rules,
# with no slow or fast variant, so the corners share it.
foreach corner $::env(VIEWS_CORNERS) {
    write_spef $out/${name}_$corner.spef
    puts "views: wrote $out/${name}_$corner.spef"
}
