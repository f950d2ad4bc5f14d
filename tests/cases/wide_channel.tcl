set channel [snap 14.0 $site_w]
