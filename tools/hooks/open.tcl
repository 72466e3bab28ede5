# wire estimates that follow the kit's extraction rules
set_extraction_rules_file $platform/rcx_patterns.rules
